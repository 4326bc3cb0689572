# ==========================================================================
# common.tcl : views, design and timing set-up for layout steps
# ==========================================================================

source $::env(TECH_VIEWS)
set_thread_count $::env(THREADS)

set design      $::env(DESIGN_NAME)
set stage_start [clock seconds]
set flow_dir    [file dirname [file normalize [info script]]]

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
# Standard cells are read before the macros, since the first Liberty file
# sets the units (ps, fF).  With several corners each reads its own files,
# and the macros' typical view stands in for all of them.
proc read_views {corners} {
  global tech
  foreach lef [concat $tech(lef) $tech(cell_lef) $tech(macro_lef)] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat $tech(lib,$corner) $tech(macro_lib)] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat $tech(lib,[lindex $corners 0]) $tech(macro_lib)] {
      read_liberty $lib
    }
  }
}

proc load_netlist {netlist corners} {
  global design
  read_views $corners
  read_verilog $netlist
  link_design $design
}

proc load_stage {odb corners} {
  read_views $corners
  read_db $odb
}

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------
# The kit's wire values stop at M7; M8 and M9 carry only supplies and get
# the extraction rules' values, so that the drop analysis can run.
proc setup_timing {sdc} {
  global tech
  read_sdc $sdc
  source $tech(set_rc)
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  set_dont_use $tech(dont_use)
  unset_dont_use $tech(hold_cells)
  set_hold_only $tech(hold_cells)
}

# The scan enable is left free in layout, so that the shift paths from each
# flop to the next get their hold repair and the enable gets a buffer tree
# with its own hold repaired at every SE and TE pin.  It switches only in
# test, where both clocks run at 100 MHz and sign-off times it in shift mode
# without exception.  The layout stages run on the functional constraints,
# so its setup is bounded by the shift mode's time instead of the core
# period (config.mk: SCAN_ENABLE_CYCLES), and its hold stays on the launch
# edge as in shift mode.  A timing run on the shift constraints themselves
# (SHIFT_TIMING) keeps them as they stand.
proc time_scan_enable {} {
  if {[info exists ::env(SHIFT_TIMING)]} {
    return
  }
  unset_case_analysis [get_ports scan_en]
  set period [get_property [get_clocks clk_core] period]
  set_max_delay [expr {$::env(SCAN_ENABLE_CYCLES) * $period}] -from [get_ports scan_en]
}

# Routing layers need the tracks, so this follows the floorplan
proc setup_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------
proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Instances of one master whose names match a pattern, in name order
proc instances_of {master {pattern *}} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
proc save_stage {folder} {
  global design
  check_spares
  file mkdir $folder
  write_db $folder/$design.odb
  write_def $folder/$design.def
  write_verilog $folder/$design.v
}

# Cells (taps and fill aside), their area, tap area, macro area, core area
proc design_areas {} {
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [list $cells $cell_area $tap_area $macro_area $core_area]
}

proc report_stage {folder} {
  file mkdir $folder
  set handle [open $folder/summary.txt w]
  lassign [design_areas] cells cell_area tap_area macro_area core_area
  puts $handle [format "standard cells %d, %.1f um2" $cells $cell_area]
  puts $handle [format "utilization %.1f %% (cells, taps and macros over %.1f um2 of core)" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]
  puts $handle [format "setup worst slack %.1f ps" [worst_slack -max]]
  puts $handle [format "setup total negative slack %.1f ps" [total_negative_slack -max]]
  puts $handle [format "hold worst slack %.1f ps" [worst_slack -min]]
  puts $handle [format "runtime %d s" [expr {[clock seconds] - $::stage_start}]]
  close $handle
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $folder/setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $folder/hold_paths.txt
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
}

# --------------------------------------------------------------------------
# Clock gates beside their registers
# --------------------------------------------------------------------------
# A gate of a bank drives its flops without a tree, so it is placed at the
# centre of the flops it drives: the gated net stays short and the gate's
# delay is the same wherever the bank lies.  Gates that drive more than
# GATE_QUERY_MAX pins get a tree and are placed at its root in the clock
# tree stage.
proc place_gates_by_loads {} {
  set moved 0
  set total 0.0
  set furthest 0.0
  foreach inst [[block] getInsts] {
    set output [$inst findITerm $::env(CLOCK_GATE_OUTPUT)]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set xs 0
    set ys 0
    set count 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      incr xs $x
      incr ys $y
      incr count
    }
    if {$count == 0 || $count > $::env(GATE_QUERY_MAX)} {
      continue
    }
    lassign [$inst getLocation] x0 y0
    set x [expr {$xs / $count}]
    set y [expr {$ys / $count}]
    $inst setLocation $x $y
    set distance [microns [expr {abs($x - $x0) + abs($y - $y0)}]]
    set total [expr {$total + $distance}]
    set furthest [expr {max($furthest, $distance)}]
    incr moved
  }
  puts [format "gates: %d clock gates placed at the centre of their flops, %.1f um moved on average, %.1f um at most" \
    $moved [expr {$moved ? $total / $moved : 0}] $furthest]
}

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
# One island: kind, master and count.  The tie cell feeds every input.
set spare_mix {
  inv    INVx2_ASAP7_75t_L     3
  nand2  NAND2xp5_ASAP7_75t_L  2
  nor2   NOR2xp33_ASAP7_75t_L  2
  aoi21  AOI21xp5_ASAP7_75t_L  2
  oai21  OAI21xp5_ASAP7_75t_L  2
  aoi22  AOI22xp5_ASAP7_75t_L  1
  xor2   XOR2xp5_ASAP7_75t_L   1
  buf    BUFx4_ASAP7_75t_L     1
  flop   SDFHx1_ASAP7_75t_R    1
}
set spare_tie TIELOx1_ASAP7_75t_R

proc spare_islands {} {
  set property [odb::dbIntProperty_find [block] spare_islands]
  if {$property eq "NULL"} {
    return 0
  }
  return [$property getValue]
}

# Every island whole, each spare of its own master, every input on its
# island's tie and no output read, but for those a change has used
# (spare_used).  A repair stage that sizes, removes or
# uses a spare stops the flow here.
proc check_spares {} {
  global spare_mix spare_tie
  set islands [spare_islands]
  if {!$islands} {
    return
  }
  set faults {}
  set cells 0
  for {set island 0} {$island < $islands} {incr island} {
    set prefix [format spare_%02d $island]
    set tie [[block] findInst ${prefix}_tie]
    set tie_net [[block] findNet ${prefix}_low]
    if {$tie eq "NULL" || $tie_net eq "NULL" || [[$tie getMaster] getName] ne $spare_tie} {
      lappend faults "$prefix tie missing or changed"
      continue
    }
    foreach {kind master count} $spare_mix {
      for {set index 0} {$index < $count} {incr index} {
        set name ${prefix}_${kind}_$index
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
          lappend faults "$name missing"
          continue
        }
        incr cells
        if {[info exists ::spare_used] && [dict exists $::spare_used $name]} {
          continue
        }
        if {[[$inst getMaster] getName] ne $master} {
          lappend faults "$name is [[$inst getMaster] getName]"
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          set net [$iterm getNet]
          if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
              lappend faults "$name [[$iterm getMTerm] getName] is read"
            }
          } elseif {$net eq "NULL" || [$net getName] ne [$tie_net getName]} {
            lappend faults "$name [[$iterm getMTerm] getName] is off its tie"
          }
        }
      }
    }
  }
  if {[llength $faults]} {
    error "spares: [llength $faults] faults, first [lindex $faults 0]"
  }
  set used [expr {[info exists ::spare_used] ? [dict size $::spare_used] : 0}]
  puts "spares: $islands islands, $cells spare cells in place, [expr {$cells - $used}] unsized and unused"
}
