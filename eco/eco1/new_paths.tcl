# ==========================================================================
# new_paths.tcl : slack of the paths through ECO 1's spares
# ==========================================================================

source $::env(FLOW_DIR)/clocked.tcl
load_clocked_stage $::env(STAGE_DB) $::env(SDC) $::env(SPEF)
if {[info exists ::env(TIMER_SETTINGS)]} {
  source $::env(TIMER_SETTINGS)
}

proc worst_slack_through {pin corner side} {
  with_output_to_variable text [list report_checks -through $pin -path_delay $side \
    -scene $corner -digits 1]
  if {![regexp {([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
    error "new_paths: no $side path through [get_full_name $pin] at $corner"
  }
  return $slack
}

# Each used spare's output, from the change's own record
set handle [open $::env(SPARES_USED)]
gets $handle
set out [open $::env(OUT) w]
puts $out "spare\tnet\tsetup_SS_ps\thold_SS_ps\tsetup_FF_ps\thold_FF_ps"
while {[gets $handle line] >= 0} {
  lassign [split $line \t] spare master island distance net
  set pin [get_pins $spare/[expr {[string match SDF* $master] ? "QN" : "Y"}]]
  set row [list $spare $net]
  foreach corner {SS FF} {
    foreach side {max min} {
      lappend row [worst_slack_through $pin $corner $side]
    }
  }
  puts $out [join $row \t]
}
close $handle
close $out
