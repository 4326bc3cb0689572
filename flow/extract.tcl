# ==========================================================================
# extract.tcl : parasitics of a routed stage from its DEF
# ==========================================================================

source $::env(TECH_VIEWS)

foreach lef [concat $tech(lef) $tech(cell_lef) $tech(macro_lef)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# The technology LEF gives the cuts no resistance, so each takes the kit's
# value from its wire settings (kOhm there, Ohm here).  Without them the
# clock and hold paths read 14 ps apart from sign-off's timing (run 013).
set handle [open $tech(set_rc)]
set rc_lines [read $handle]
close $handle
set cuts 0
foreach {line cut resistance} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_lines] {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {$resistance * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  error "extract: no cut resistance in $tech(set_rc)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $::env(SPEF)
puts "extract: $cuts cut layers, wrote $::env(SPEF)"
