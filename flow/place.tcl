# ==========================================================================
# place.tcl : scan stitch, global placement, repair, detailed placement
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_stage $::env(FLOORPLAN_DB) SS
setup_timing $::env(SDC)
setup_layers

# The scan enable is left free in layout, so that it gets a buffer tree and
# the shift paths from each flop to the next get their hold repair.  Its
# own paths are left untimed: it is quasi-static in both modes.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# --------------------------------------------------------------------------
# First placement, for the chain order
# --------------------------------------------------------------------------
global_placement -density $::env(PLACE_DENSITY) -skip_initial_place -random_seed 1
source $flow_dir/scan_stitch.tcl

# --------------------------------------------------------------------------
# Timing-driven placement and repair
# --------------------------------------------------------------------------
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -random_seed 1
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
