# ==========================================================================
# final.tcl : final database, DEF and netlist of the routed block
# ==========================================================================

source [file dirname [info script]]/clocked.tcl
load_clocked_stage $::env(STAGE_DB) $::env(SDC)

check_placement
global_connect
save_stage $::env(STAGE_DIR)
