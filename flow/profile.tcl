# ==========================================================================
# profile.tcl : failing setup paths of a stage at the slow corner
# ==========================================================================
# SPEF set: a routed stage on its extraction, with the built trees.
# SPEF empty: a placed stage on estimated wires and ideal clocks.

source [file dirname [info script]]/clocked.tcl

if {$::env(SPEF) ne ""} {
  load_clocked_stage $::env(STAGE_DB) $::env(SDC) $::env(SPEF)
} else {
  load_stage $::env(STAGE_DB) {SS FF}
  setup_timing $::env(SDC)
  setup_layers
  time_scan_enable
  estimate_parasitics -placement
}
if {[info exists ::env(TIMER_SETTINGS)]} {
  source $::env(TIMER_SETTINGS)
}

# One worst path to each end under the slack bound (ps; 0 gives the
# failing ends), with wire and cell delay apart
set bound [expr {[info exists ::env(PROFILE_SLACK)] ? $::env(PROFILE_SLACK) : 0}]
report_checks -path_delay max -scene SS -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $bound -fields {input_pins} -digits 1 > $::env(OUT)
puts [format "profile: worst setup %.1f ps, total %.1f ps" [worst_slack -max -corner SS] [total_negative_slack -max -corner SS]]
