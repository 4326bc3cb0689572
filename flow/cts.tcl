# ==========================================================================
# cts.tcl : clock trees, then setup and hold repair at SS and FF
# ==========================================================================

source [file dirname [info script]]/clocked.tcl
load_stage $::env(PLACED_DB) {SS FF}
setup_timing $::env(SDC)
setup_layers
time_scan_enable
mark_cells

# --------------------------------------------------------------------------
# SRAM clock pins off the tree
# --------------------------------------------------------------------------
# The tree builder puts the macros on a tree of their own, clocked well
# before the registers.  Their clock pins are taken off here and hung on
# the register tree below.
set sram_clocks {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------
# The kit's clock wire value is that of the thin layers; the trees are
# routed on M4 and above, so M5's value is taken.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -no_inverters \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_sink_slew $::env(CTS_MAX_SLEW)

adopt_into_regions

# --------------------------------------------------------------------------
# Clock gates beside the root of their gated tree
# --------------------------------------------------------------------------
# The placer leaves each clock gate near the logic of its enable, and the
# tree builder puts the root buffer of the gated tree at the centre of the
# gated registers.  The fill unit's gate, a one-fold drive, then drove 43 um
# of wire to that root at a slew of 118 ps, and its 575 registers were
# clocked 20 ps after all others (run 011).  Each gate is moved beside its
# root buffer, so that the long wire hangs on the strong buffer that feeds
# the gate.  New tree cells have joined the regions of their loads by now,
# and a gate stays where its region does not hold the root.
foreach inst [[block] getInsts] {
  set output [$inst findITerm $::env(CLOCK_GATE_OUTPUT)]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set roots {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots [$iterm getInst]
    }
  }
  set root [lindex $roots 0]
  if {[llength $roots] != 1 || ![is_clock_buffer $root]} {
    continue
  }
  lassign [$inst getLocation] x0 y0
  lassign [$root getLocation] x y
  set y [expr {$y + [[$root getMaster] getHeight]}]
  set region [$inst getRegion]
  set there [region_at $x $y]
  if {$region ne "NULL" && ($there eq "NULL" || [$there getName] ne [$region getName])} {
    puts "cts: clock gate [$inst getName] stays, its region does not hold [$root getName]"
    continue
  }
  $inst setLocation $x $y
  puts [format "cts: clock gate %-32s moved %6.1f um to %s" [$inst getName] \
    [microns [expr {abs($x - $x0) + abs($y - $y0)}]] [$root getName]]
}

# --------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# --------------------------------------------------------------------------
# A leaf that drives its registers and a macro pin as well arrives some
# 150 ps late at the macro.  Each macro gets a strong buffer of its own
# instead, fed from the net above the nearest leaf and placed beside that
# leaf's buffer, so that the long wire to the macro pin hangs on the new
# buffer and the macro is clocked with the registers.  A macro further
# away than the reach gets a second buffer at its pin, for the slew there.
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set pin_buffer  [[ord::get_db] findMaster $::env(SRAM_PIN_BUFFER)]
set index 0
foreach pair $sram_clocks {
  lassign $pair iterm root
  set leaves [clock_leaves $root]
  if {![llength $leaves]} {
    error "cts: no register leaf under [$root getName]"
  }
  lassign [pin_centre $iterm] x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [[[driver_of $leaf] getInst] getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer [[driver_of $best] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create [block] $sram_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create [block] clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  if {[$leaf_buffer getRegion] ne "NULL"} {
    [$leaf_buffer getRegion] addInst $buffer
  }
  if {[microns $best_distance] > $::env(SRAM_CLOCK_REACH)} {
    set repeater [odb::dbInst_create [block] $pin_buffer clkbuf_sram_pin_$index]
    set pin_net [odb::dbNet_create [block] clknet_sram_pin_$index]
    $pin_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $pin_net
    $iterm connect $pin_net
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set region [region_at $x $y]
    if {$region eq "NULL"} {
      set region [region_at [expr {$x + [dbu 2]}] $y]
    }
    if {$region eq "NULL"} {
      set region [region_at [expr {$x - [dbu 2]}] $y]
    }
    if {$region ne "NULL"} {
      $region addInst $repeater
    }
  } else {
    $iterm connect $net
  }
  puts [format "cts: %-48s from %-28s %6.1f um away" [[$iterm getInst] getName] [$feed getName] [microns $best_distance]]
  incr index
}
global_connect
detailed_placement

# --------------------------------------------------------------------------
# Gated and free branches evened out
# --------------------------------------------------------------------------
balance_branches

# --------------------------------------------------------------------------
# Constraints again, with the tree built
# --------------------------------------------------------------------------
# Port budgets now count from the mean arrival at the registers, estimated
# with the tree in place before the constraints are read
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
time_scan_enable
estimate_parasitics -placement
report_clock_skew

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
adopt_into_regions
detailed_placement
check_placement
estimate_parasitics -placement

report_stage $::env(STAGE_DIR)
report_corners $::env(STAGE_DIR)
report_tree $::env(STAGE_DIR)
report_gates $::env(STAGE_DIR)
save_stage $::env(STAGE_DIR)
