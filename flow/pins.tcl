# ==========================================================================
# pins.tcl : block pins from the pin order file
# ==========================================================================

set edge_names {N top S bottom E right W left}
set pin_sections {}
set section ""
set handle [open $flow_dir/pin_order.cfg]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {[regexp {^#([NSEW])$} $line -> section]} {
    dict set pin_sections $section {}
  } elseif {$line ne "" && [string index $line 0] ne "#"} {
    if {$section eq ""} {
      error "pins: pattern $line stands before any edge"
    }
    dict lappend pin_sections $section $line
  }
}
close $handle

# Ports of each edge in file order, bus bits by index
set placed_ports {}
dict for {section patterns} $pin_sections {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -regexp $pattern] {
      set name [get_full_name $port]
      if {$name ni $placed_ports} {
        lappend matched $name
        lappend placed_ports $name
      }
    }
    if {![llength $matched]} {
      error "pins: $pattern matches no port"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  set edge [dict get $edge_names $section]
  set side [dict get {N north S south E east W west} $section]
  lassign $pin_extent($side) begin end
  set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $begin]-[format %.3f $end]
  set_io_pin_constraint -pin_names $names -group -order
}

set all_ports [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
foreach name $all_ports {
  if {$name ni $placed_ports} {
    error "pins: port $name is in no section of pin_order.cfg"
  }
}

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
