# ==========================================================================
# cts.tcl : clock trees, then setup and hold repair at SS and FF
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_stage $::env(PLACED_DB) {SS FF}
setup_timing $::env(SDC)
setup_layers

# As in placement: scan enable free, its own paths untimed
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
free_scan_enable

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------
# The kit's clock wire value is that of the thin layers; the trees are
# routed on M4 and above, so M5's value is taken.
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable -balance_levels \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC)
free_scan_enable
estimate_parasitics -placement
report_clock_skew

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

report_stage $::env(STAGE_DIR)
foreach corner {SS FF} {
  report_checks -path_delay max -scene $corner -format summary -group_path_count 3 > $::env(STAGE_DIR)/setup_$corner.txt
  report_checks -path_delay min -scene $corner -format summary -group_path_count 3 > $::env(STAGE_DIR)/hold_$corner.txt
}
report_clock_skew > $::env(STAGE_DIR)/skew.txt
save_stage $::env(STAGE_DIR)
