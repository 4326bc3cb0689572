# ==========================================================================
# parent_route.tcl : parent routed over the block's LEF abstract
# ==========================================================================

source [file dirname [info script]]/common.tcl

set out_dir $::env(PARENT_DIR)
file mkdir $out_dir

read_lef [lindex $tech(lef) 0]
read_lef $::env(ABSTRACT)

set db     [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  error "parent_route: no abstract of $design in $::env(ABSTRACT)"
}

# --------------------------------------------------------------------------
# Die: the block at a margin of multiples of 0.192 um, where the M4, M5
# (48 nm) and M7 (64 nm) grids of block and parent meet
# --------------------------------------------------------------------------
set margin [dbu $::env(PARENT_MARGIN)]
set grid   [dbu 0.192]
if {$margin % $grid} {
  error "parent_route: margin $::env(PARENT_MARGIN) um is not a multiple of 0.192 um"
}
set block_width  [$master getWidth]
set block_height [$master getHeight]
set die_width    [expr {$block_width + 2 * $margin}]
set die_height   [expr {$block_height + 2 * $margin}]

set chip   [odb::dbChip_create $db]
set parent [odb::dbBlock_create $chip ${design}_parent]
$parent setDieArea [odb::Rect die 0 0 $die_width $die_height]
source $tech(tracks)

set inst [odb::dbInst_create $parent $master u_block]
$inst setOrigin $margin $margin
$inst setPlacementStatus LOCKED

# --------------------------------------------------------------------------
# Pin nets: each signal pin of the block to a parent pin straight across
# the margin, on the pin's own layer and track
# --------------------------------------------------------------------------
proc parent_pin {net name io layer x0 y0 x1 y1} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}

set pin_nets 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set box  [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x0 [expr {[$box xMin] + $margin}]
  set y0 [expr {[$box yMin] + $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set length [expr {max($x1 - $x0, $y1 - $y0)}]
  if {[$box xMin] == 0} {
    set shape [list 0 $y0 $length $y1]
  } elseif {[$box xMax] == $block_width} {
    set shape [list [expr {$die_width - $length}] $y0 $die_width $y1]
  } elseif {[$box yMin] == 0} {
    set shape [list $x0 0 $x1 $length]
  } elseif {[$box yMax] == $block_height} {
    set shape [list $x0 [expr {$die_height - $length}] $x1 $die_height]
  } else {
    error "parent_route: pin $name lies off the block's edge"
  }
  set net [odb::dbNet_create $parent $name]
  $net setSigType SIGNAL
  [$inst findITerm $name] connect $net
  parent_pin $net $name [$mterm getIoType] $layer {*}$shape
  incr pin_nets
}

# --------------------------------------------------------------------------
# Bus nets: one on each reserved track of the block's DEF, from a pin
# beyond the north edge to one beyond the south edge.  Each pin fills the
# margin up to the block, so that no bus steps onto a neighbour's track in
# the margin.
# --------------------------------------------------------------------------
set reserved_layer $::env(RESERVED_LAYER)
set handle [open $::env(BLOCK_DEF)]
while {[gets $handle line] >= 0} {
  if {[regexp "^TRACKS X (-?\\d+) DO (\\d+) STEP (\\d+) LAYER $reserved_layer " $line -> start count step]} {
    break
  }
  if {[string match COMPONENTS* $line]} {
    break
  }
}
close $handle
if {![info exists start]} {
  error "parent_route: no $reserved_layer X tracks in $::env(BLOCK_DEF)"
}

set wire_layer [[ord::get_db_tech] findLayer $reserved_layer]
set half       [expr {[$wire_layer getWidth] / 2}]
set bus_nets   0
for {set track 0} {$track < $count} {incr track $::env(RESERVED_EVERY)} {
  set x [expr {$margin + $start + $track * $step}]
  set net [odb::dbNet_create $parent $::env(BUS_PREFIX)$bus_nets]
  $net setSigType SIGNAL
  parent_pin $net $::env(BUS_PREFIX)${bus_nets}_north INPUT $reserved_layer \
    [expr {$x - $half}] [expr {$die_height - $margin}] [expr {$x + $half}] $die_height
  parent_pin $net $::env(BUS_PREFIX)${bus_nets}_south OUTPUT $reserved_layer \
    [expr {$x - $half}] 0 [expr {$x + $half}] $margin
  incr bus_nets
}
puts [format "parent_route: die %.3f x %.3f um, block at (%.3f, %.3f), %d pin nets, %d bus nets" \
  [microns $die_width] [microns $die_height] [microns $margin] [microns $margin] $pin_nets $bus_nets]

# --------------------------------------------------------------------------
# Routing: parent signals on the block's own layers, none on M8 or M9
# --------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set route_start [clock seconds]
global_route -guide_file $out_dir/parent.guide -infinite_cap
set global_seconds [expr {[clock seconds] - $route_start}]

set route_start [clock seconds]
detailed_route -output_drc $out_dir/drc.rpt -drc_report_iter_step 1 -verbose 1
set detailed_seconds [expr {[clock seconds] - $route_start}]

drt::check_drc -output_file $out_dir/check_drc.rpt
set wiring_faults [check_wiring -verbose]

write_def $out_dir/parent.def
report_wire_length -summary
report_wire_length -net * -detailed_route -file $out_dir/wire_length.txt

set handle [open $out_dir/summary.txt w]
puts $handle "pin nets        $pin_nets"
puts $handle "bus nets        $bus_nets"
puts $handle "margin um       [microns $margin]"
puts $handle "threads         [ord::thread_count]"
puts $handle "global route s  $global_seconds"
puts $handle "detailed route s $detailed_seconds"
puts $handle "wiring faults   $wiring_faults"
close $handle
puts "parent_route: routed in [expr {$global_seconds + $detailed_seconds}] s, $wiring_faults wiring faults"
