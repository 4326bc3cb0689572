# ==========================================================================
# views.tcl : hand-off views of the routed block, one view a session
# ==========================================================================
# VIEW picks the view: lef (abstract), lib (a timing model at CORNER) or
# sdc (the constraints of MODE with the clock tree built).  The SPEF is the
# final stage's extraction (extract.tcl).  Each timing model is written in a session that holds its
# own corner alone, since with several corners loaded a fast model takes
# slow clock-to-output delays and hides hold misses at the top.

source [file dirname [info script]]/common.tcl

set view $::env(VIEW)
set out  $::env(VIEW_FILE)
file mkdir [file dirname $out]

# The constraints as the integration reads them, with the tree built.  A
# timing model is written without the driving cell that the block's own runs
# assume at its ports, since that cell's delay would count into every arc.
proc read_view_constraints {sdc {driving_cell 1}} {
  set ::clock_tree_built 1
  if {!$driving_cell} {
    set ::sdc_no_driving_cell 1
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

switch $view {
  lef {
    load_stage $::env(FINAL_DB) {TT}
    # Each used layer is blocked over the whole block; the reserved M7
    # tracks are opened afterwards by flow/abstract_tracks.py
    write_abstract_lef -bloat_occupied_layers $out
  }
  lib {
    set corner $::env(CORNER)
    load_stage $::env(FINAL_DB) [list $corner]
    read_spef $::env(SPEF)
    read_view_constraints $::env(SDC) 0
    write_timing_model -library_name [file rootname [file tail $out]] -cell_name $design $out
  }
  sdc {
    load_stage $::env(FINAL_DB) {SS}
    read_spef $::env(SPEF)
    read_view_constraints $::env(SDC)
    write_sdc $out
  }
  default {
    error "views: no view $view"
  }
}
puts "views: wrote $out"
