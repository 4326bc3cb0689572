# ==========================================================================
# place.tcl : scan stitch, global placement, repair, detailed placement
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_stage $::env(FLOORPLAN_DB) SS
setup_timing $::env(SDC)
setup_layers

time_scan_enable

# --------------------------------------------------------------------------
# First placement, for the chain order
# --------------------------------------------------------------------------
global_placement -density $::env(PLACE_DENSITY) -skip_initial_place -random_seed 1
source $flow_dir/scan_stitch.tcl

# --------------------------------------------------------------------------
# Timing-driven placement and repair
# --------------------------------------------------------------------------
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -random_seed 1
source $flow_dir/spares.tcl
place_gates_by_loads
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement

report_stage $::env(STAGE_DIR)
save_stage $::env(STAGE_DIR)
