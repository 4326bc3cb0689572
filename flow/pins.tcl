# ==========================================================================
# pins.tcl : block pins at the footprint's positions, in order
# ==========================================================================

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
set edge_order {}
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
  dict set edge_order $section $names
}

set all_ports [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
foreach name $all_ports {
  if {$name ni $placed_ports} {
    error "pins: port $name is in no section of pin_order.cfg"
  }
}

# --------------------------------------------------------------------------
# Positions of the frozen footprint
# --------------------------------------------------------------------------
# The footprint of release 1.1 is kept by later releases, so every pin
# stands where pin_positions.cfg puts it rather than where the pin placer
# would choose for this netlist.
set position [dict create]
set handle [open $flow_dir/pin_positions.cfg]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer x y width height
  dict set position $name [list $layer $x $y $width $height]
}
close $handle

foreach name $all_ports {
  if {![dict exists $position $name]} {
    error "pins: port $name has no position in pin_positions.cfg"
  }
  lassign [dict get $position $name] layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
if {[dict size $position] != [llength $all_ports]} {
  error "pins: pin_positions.cfg names [dict size $position] pins, the netlist has [llength $all_ports] ports"
}

# Each edge holds its own ports, in the file's order and inside its extent
set die [[block] getDieArea]
dict for {section names} $edge_order {
  set side [dict get {N north S south E east W west} $section]
  lassign $pin_extent($side) begin end
  set along {}
  foreach name $names {
    lassign [dict get $position $name] layer x y
    switch $section {
      N {set on [expr {abs($y - [microns [$die yMax]]) < 0.1}]; set at $x}
      S {set on [expr {$y < 0.1}]; set at $x}
      E {set on [expr {abs($x - [microns [$die xMax]]) < 0.1}]; set at $y}
      W {set on [expr {$x < 0.1}]; set at $y}
    }
    if {!$on || $at < $begin || $at > $end} {
      error "pins: $name at ($x, $y) is off its $side extent"
    }
    lappend along [list $at $name]
  }
  if {[lmap pair [lsort -real -index 0 $along] {lindex $pair 1}] ne $names} {
    error "pins: the $side edge is not in the order of pin_order.cfg"
  }
}
puts "pins: [llength $all_ports] pins at the frozen positions, in order on every edge"
