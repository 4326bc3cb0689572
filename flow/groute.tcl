# ==========================================================================
# groute.tcl : global route, repair on routed wires, antenna repair
# ==========================================================================

source [file dirname [info script]]/clocked.tcl
load_clocked_stage $::env(CLOCKED_DB) $::env(SDC)
file mkdir $::env(STAGE_DIR)

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $::env(STAGE_DIR)
file rename -force $::env(STAGE_DIR)/corners.txt $::env(STAGE_DIR)/corners_before.txt

# --------------------------------------------------------------------------
# Repair on the global routes
# --------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
adopt_into_regions
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
check_placement
estimate_parasitics -global_routing

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
# The kit's technology LEF carries no antenna rules, so this finds nothing
# today; it stays so that a rule added to the LEF is repaired here.
if {[check_antennas -report_file $::env(STAGE_DIR)/antenna.txt] > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $::env(STAGE_DIR)/antenna.txt
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
report_stage $::env(STAGE_DIR)
report_corners $::env(STAGE_DIR)
report_tree $::env(STAGE_DIR)
write_guides $::env(STAGE_DIR)/$design.guide
save_stage $::env(STAGE_DIR)
