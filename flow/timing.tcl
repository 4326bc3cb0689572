# ==========================================================================
# timing.tcl : timing of a routed stage on its extracted parasitics
# ==========================================================================
# ENDPOINTS, if set, names a file of end pins, one "corner side pin" a line,
# whose worst path is written to ends.tsv for comparison with sign-off.

source [file dirname [info script]]/clocked.tcl
load_clocked_stage $::env(STAGE_DB) $::env(SDC) $::env(SPEF)

# The timer's own settings for reporting, as sign-off's timer reads
if {[info exists ::env(TIMER_SETTINGS)]} {
  source $::env(TIMER_SETTINGS)
}
file mkdir $::env(STAGE_DIR)

report_corners $::env(STAGE_DIR)
report_tree $::env(STAGE_DIR)
report_gates $::env(STAGE_DIR)
report_check_types -max_slew -max_capacitance -violators > $::env(STAGE_DIR)/limits.txt

# --------------------------------------------------------------------------
# Chosen ends
# --------------------------------------------------------------------------
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set handle [open $::env(ENDPOINTS)]
  set wanted [split [string trim [read $handle]] \n]
  close $handle
  set out [open $::env(STAGE_DIR)/ends.tsv w]
  puts $out "corner\tside\tend\tarrival_ps\tslack_ps\tnets"
  foreach line $wanted {
    lassign [split $line \t] corner side pin
    set end [get_pins -quiet $pin]
    if {$end eq ""} {
      set end [get_ports $pin]
    }
    with_output_to_variable text [list report_checks -to $end -path_delay $side \
      -scene $corner -digits 4 -fields {net}]
    set arrival ""
    set slack ""
    regexp {([-0-9.]+)\s+data arrival time} $text -> arrival
    regexp {([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack
    if {$arrival eq "" || $slack eq ""} {
      error "timing: no $side path to $pin at $corner"
    }
    set nets [regexp -all -inline -line {^\s+(\S+) \(net\)} $text]
    set names {}
    foreach {whole name} $nets {
      lappend names $name
    }
    puts $out "$corner\t$side\t$pin\t$arrival\t$slack\t[join $names ,]"
  }
  close $out
}
