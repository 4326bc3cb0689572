# ==========================================================================
# parent.tcl : block views read back in a parent with one instance
# ==========================================================================
# The abstract and the timing model of one corner are read into a parent
# netlist, which is timed on the block's own constraints with ideal parent
# clocks.  Boundary slack is written per interface to CORNER.tsv.

source $::env(TECH_VIEWS)
set corner $::env(CORNER)
set views  $::env(VIEWS_DIR)
set block  $::env(DESIGN_NAME)

read_lef [lindex $tech(lef) 0]
read_lef $views/$block.lef
set model   $::env(MODEL)
set library [file rootname [file tail $model]]
read_liberty $model
read_verilog $::env(PARENT_NETLIST)
link_design ${block}_parent

# --------------------------------------------------------------------------
# Pins of the abstract against the model
# --------------------------------------------------------------------------
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
  error "parent: no abstract of $block"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set lib_pins [lmap pin [get_lib_pins $library/$block/*] {get_property $pin name}]
set missing [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
set extra   [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
if {[llength $missing] || [llength $extra]} {
  error "parent: pins only in the abstract: [lrange $missing 0 9]; only in the model: [lrange $extra 0 9]"
}
puts "parent: [llength $lef_pins] signal pins in both the abstract and the $corner model"

# --------------------------------------------------------------------------
# Constraints: the block's, without a tree or a driving cell.  The model's
# arcs already carry the block's derates, so none is applied again.
# --------------------------------------------------------------------------
set ::sdc_no_driving_cell 1
read_sdc $::env(SDC)
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# --------------------------------------------------------------------------
# Boundary slack by interface
# --------------------------------------------------------------------------
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set out [open $::env(OUT) w]
puts $out "interface\tdirection\tsetup_ps\thold_ps"
foreach {interface pattern} {
  reference_cache rc_*
  result_stream   res_*
  ahb_lite        ahb_*
  scan            scan_*
} {
  set inputs  [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  if {[llength $inputs]} {
    puts $out "$interface\tinput\t[worst max -from $inputs]\t[worst min -from $inputs]"
  }
  if {[llength $outputs]} {
    puts $out "$interface\toutput\t[worst max -to $outputs]\t[worst min -to $outputs]"
  }
}
close $out
set handle [open $::env(OUT)]
puts [read $handle]
close $handle
