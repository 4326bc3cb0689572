# ==========================================================================
# eco.tcl : repair round on the routed block against extracted wires
# ==========================================================================

source [file dirname [info script]]/clocked.tcl
load_clocked_stage $::env(ROUTED_DB) $::env(SDC) $::env(ECO_SPEF)
set_thread_count $::env(ROUTE_THREADS)
file mkdir $::env(STAGE_DIR)

# --------------------------------------------------------------------------
# Input ports that meet logic
# --------------------------------------------------------------------------
# Sign-off wants a buffer between each switching input and the logic it
# drives; repair may have taken some away.
set port_buffer BUFx2_ASAP7_75t_R

# Rerouted nets came out up to 18% slower than their estimate at SS (378 ps
# against the 320 ps limit), so limits are repaired with that much in hand.
set slew_margin 20

proc is_repeater_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc bare_inputs {} {
  set found {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net isSpecial]
        || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk_core clk_ahb}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![is_repeater_cell [$iterm getInst]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

proc buffer_inputs {bterms cell} {
  set index 0
  foreach bterm $bterms {
    set box [$bterm getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -location $location \
      -buffer_name port_buffer_$index -net_name port_net_$index
    incr index
  }
  puts "eco: $index input ports buffered"
}

# --------------------------------------------------------------------------
# Repair needed
# --------------------------------------------------------------------------
# The parasitics are those of the stage's own extraction (extract.tcl), read
# before the constraints so that each port budget counts from the register
# at the mean of the extracted clock arrivals, as in sign-off.
#
# Shift mode times each reset pin's hold into its synchronizer's first
# stage, which the functional constraints leave out; the same check is
# taken back here so that the round repairs it too.
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_ahb_n}]

report_corners $::env(STAGE_DIR)
file rename -force $::env(STAGE_DIR)/corners.txt $::env(STAGE_DIR)/corners_before.txt

set setup_ok [expr {[worst_slack -max] >= $::env(SETUP_MARGIN)}]
set hold_ok  [expr {[worst_slack -min] >= $::env(ECO_HOLD_FLOOR)}]
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set limits_ok [expr {![regexp {VIOLATED} $limits]}]

set bare [bare_inputs]

if {$setup_ok && $hold_ok && $limits_ok && ![llength $bare]} {
  puts "eco: nothing to repair"
} else {
  # ------------------------------------------------------------------------
  # Repair
  # ------------------------------------------------------------------------
  set before [dict create]
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  buffer_inputs $bare $port_buffer
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

  # Hold buffers hung on a weak driver's long wire broke the SS slew limit
  # at sign-off, so limits are mended once more and hold checked after it.
  repair_design -slew_margin $slew_margin
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

  # Only new and resized cells move in legalisation
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A buffer that repair puts on a long wire for its slew stays on that
  # wire: moved to its far loads, it left the weak driver with the whole
  # wire (run 013: 364 ps after every round)
  adopt_into_regions {clkbuf_sram_* load_slew*}
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net whose pins changed or moved are routed again
  set touched [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental

  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 \
    -output_drc $::env(STAGE_DIR)/drc.rpt \
    -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
# Timing on the new wires follows in a stage of its own (timing.tcl)
save_stage $::env(STAGE_DIR)
report_stage $::env(STAGE_DIR)
