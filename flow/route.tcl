# ==========================================================================
# route.tcl : detailed route and filler cells
# ==========================================================================

source [file dirname [info script]]/clocked.tcl
load_clocked_stage $::env(GROUTED_DB) $::env(SDC)
set_thread_count $::env(ROUTE_THREADS)
file mkdir $::env(STAGE_DIR)

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
read_guides $::env(GUIDES)
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
  -output_drc $::env(STAGE_DIR)/drc.rpt \
  -verbose 1

# --------------------------------------------------------------------------
# Filler cells in every row
# --------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
# Timing on extracted wires follows in a stage of its own (timing.tcl)
save_stage $::env(STAGE_DIR)
report_stage $::env(STAGE_DIR)
