# ==========================================================================
# clocked.tcl : set-up and queries for the stages after the trees
# ==========================================================================

source [file dirname [info script]]/common.tcl

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read with clock_tree_built set, and after
# the parasitics where a stage has them, as sign-off reads them.
proc load_clocked_stage {odb sdc {spef ""}} {
  load_stage $odb {SS FF}
  if {$spef ne ""} {
    foreach corner {SS FF} {
      read_spef -corner $corner $spef
    }
  }
  set ::clock_tree_built 1
  setup_timing $sdc
  setup_layers
  set_propagated_clock [all_clocks]
  time_scan_enable
  mark_cells
}

# --------------------------------------------------------------------------
# Clock nets
# --------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Nets below a clock root, through buffers only, that clock a register
proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        set clocks_register 1
      }
    }
    if {$clocks_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# --------------------------------------------------------------------------
# Placement regions
# --------------------------------------------------------------------------
# The detailed placer keeps every cell that is not a member out of a region,
# so clock, repair and hold buffers added for the cells inside one end up
# beside it, with long wires (a 58 um leaf and 106 ps of clock slew at the
# fill's registers).  Each new cell joins the region that holds most of its
# loads and moves to their centre, repeated so that chains of buffers
# follow.  Legalisation then takes each to the nearest free site inside.
# Cells that stood before the stage began (mark_cells) are left alone.
proc mark_cells {} {
  set ::marked_cells [dict create]
  foreach inst [[block] getInsts] {
    dict set ::marked_cells [$inst getName] 1
  }
}

proc adopt_into_regions {{keep {clkbuf_sram_*}}} {
  set adopted 0
  for {set round 0} {$round < 10} {incr round} {
    set changed 0
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      set kept 0
      foreach pattern $keep {
        if {[string match $pattern [$inst getName]]} {
          set kept 1
        }
      }
      if {[dict exists $::marked_cells [$inst getName]] || $kept
          || [$inst getRegion] ne "NULL" || [$master isBlock] || [$inst isFixed]
          || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
      }
      set counts [dict create]
      set loads 0
      set sum_x 0
      set sum_y 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach load [$net getITerms] {
          if {$load eq $iterm} {
            continue
          }
          incr loads
          lassign [pin_centre $load] x y
          incr sum_x $x
          incr sum_y $y
          set region [[$load getInst] getRegion]
          if {$region ne "NULL"} {
            dict incr counts [$region getName]
          }
        }
      }
      dict for {name count} $counts {
        if {2 * $count > $loads} {
          [[block] findRegion $name] addInst $inst
          $inst setLocation [expr {$sum_x / $loads - [$master getWidth] / 2}] [expr {$sum_y / $loads}]
          incr adopted
          incr changed
          break
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  puts "regions: $adopted new cells joined the region of their loads"
}

# The region whose area holds a point, or NULL
proc region_at {x y} {
  foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
proc report_corners {folder} {
  set handle [open $folder/corners.txt w]
  foreach corner {SS FF} {
    puts $handle [format "%-3s setup %7.1f ps  hold %7.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    report_checks -path_delay max -scene $corner -format summary -group_path_count 5 > $folder/setup_$corner.txt
    report_checks -path_delay min -scene $corner -format summary -group_path_count 5 > $folder/hold_$corner.txt
  }
  close $handle
  set handle [open $folder/corners.txt]
  puts [read $handle]
  close $handle
}

proc report_tree {folder} {
  set handle [open $folder/latency.txt w]
  foreach corner {SS FF} {
    with_output_to_variable text [list report_clock_latency -corner $corner -digits 1]
    puts $handle "$corner\n$text"
  }
  close $handle
  report_clock_skew -digits 1 > $folder/skew.txt
}

# --------------------------------------------------------------------------
# Clock gates and register arrivals
# --------------------------------------------------------------------------
# Integrated clock gates of the block, by the output pin the flow names
proc clock_gates {} {
  set gates {}
  foreach inst [[block] getInsts] {
    if {[$inst findITerm $::env(CLOCK_GATE_OUTPUT)] ne "NULL"} {
      lappend gates $inst
    }
  }
  return $gates
}

# Gates that feed another gate through clock buffers: two in series
proc gates_in_series {} {
  set series {}
  foreach gate [clock_gates] {
    set pending [list [[$gate findITerm $::env(CLOCK_GATE_OUTPUT)] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm $::env(CLOCK_GATE_OUTPUT)] ne "NULL"} {
          lappend series [list [$gate getName] [$inst getName]]
        } elseif {[is_clock_buffer $inst]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $series
}

# Spread and insertion delay of clk_core at the register clock pins (macros
# and gates left out): the latest rising arrival over the corners loaded,
# which is the slow corner's
proc register_arrivals {} {
  set arrivals {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} {
      continue
    }
    set clock [get_property $pin clocks]
    if {$clock eq "" || [get_name [lindex $clock 0]] ne "clk_core"} {
      continue
    }
    lappend arrivals [list [get_property $pin arrival_max_rise] [$inst getName]]
  }
  return [lsort -real -index 0 $arrivals]
}

# Worst slack of the paths that end at a pin, in one corner, and the start
# of the worst; "-" where no path ends there
proc pin_slack {pin side corner} {
  set paths [find_timing_paths -to $pin -path_delay $side -scene $corner]
  if {![llength $paths]} {
    return [list - -]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]]]
}

# The clock-tree table of a stage: spread, insertion, gates in series, and
# every gate's enable and test pin with worst setup slack at SS, hold slack
# at FF and the start of each worst path
proc report_gates {folder} {
  set handle [open $folder/gates.txt w]
  set arrivals [register_arrivals]
  lassign [lindex $arrivals 0] early early_reg
  lassign [lindex $arrivals end] late late_reg
  puts $handle [format "clk_core registers %d  earliest %.1f ps (%s)  latest %.1f ps (%s)  spread %.1f ps" \
    [llength $arrivals] $early $early_reg $late $late_reg [expr {$late - $early}]]
  set series [gates_in_series]
  puts $handle "gates [llength [clock_gates]]  in series [llength $series]"
  foreach pair $series {
    puts $handle "series [lindex $pair 0] drives [lindex $pair 1]"
  }
  set table [open $folder/gate_pins.tsv w]
  puts $table "gate\tcell\tpin\tsetup_SS_ps\tsetup_start\thold_FF_ps\thold_start"
  set worst(ENA) {}
  set worst(SE) {}
  foreach gate [clock_gates] {
    foreach pin {ENA SE} {
      set p [get_pins -quiet [$gate getName]/$pin]
      if {$p eq ""} {
        continue
      }
      lassign [pin_slack $p max SS] setup setup_start
      lassign [pin_slack $p min FF] hold hold_start
      puts $table [join [list [$gate getName] [[$gate getMaster] getName] $pin $setup $setup_start $hold $hold_start] \t]
      foreach {side value} [list setup $setup hold $hold] {
        if {$value ne "-" && (![info exists low($pin,$side)] || $value < $low($pin,$side))} {
          set low($pin,$side) $value
          set low_gate($pin,$side) [$gate getName]
        }
      }
    }
  }
  close $table
  foreach key [lsort [array names low]] {
    puts $handle [format "worst %-10s %8.1f ps at %s" $key $low($key) $low_gate($key)]
  }
  close $handle
  set handle [open $folder/gates.txt]
  puts [read $handle]
  close $handle
}

# --------------------------------------------------------------------------
# Leaf balance after the tree
# --------------------------------------------------------------------------
# The tree builder puts the branches behind clock gates, and parts of the
# trees behind the unit gates, up to 70 ps ahead of the latest free
# registers (run 015), which it counts as skew on purpose.  Each leaf (the
# buffer or gate that drives registers) whose earliest register is more than
# BALANCE_AIM ahead of the tree's latest register gets a delay buffer before
# its clock input.  A leaf is delayed only where its latest register stays
# within that latest arrival, which is taken once, before any buffer goes in.
proc balance_branches {} {
  set buffer [get_lib_cells $::env(BALANCE_BUFFER)]
  set added 0
  for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    if {$round == 1} {
      set latest [lindex $arrivals end 0]
      set aim [expr {$latest - $::env(BALANCE_AIM)}]
    }
    array unset low
    array unset high
    array unset heads
    foreach pair $arrivals {
      lassign $pair arrival name
      set inst [[block] findInst $name]
      set driver [driver_of [[$inst findITerm CLK] getNet]]
      if {$driver eq "NULL"} {
        continue
      }
      set head [$driver getInst]
      set key [$head getName]
      set heads($key) $head
      if {![info exists low($key)] || $arrival < $low($key)} {
        set low($key) $arrival
      }
      if {![info exists high($key)] || $arrival > $high($key)} {
        set high($key) $arrival
      }
    }
    set inserted 0
    foreach key [lsort [array names heads]] {
      if {$low($key) >= $aim || $high($key) + $::env(BALANCE_STEP) > $latest} {
        continue
      }
      set head $heads($key)
      set input [expr {[$head findITerm CLK] ne "NULL" ? "CLK" : "A"}]
      lassign [$head getLocation] x y
      set name [string map {/ _ . _ \\ {} [ _ ] _ $ _} $key]
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $key/$input] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name clkdly_${round}_$name -net_name clknet_dly_${round}_$name
      incr inserted
    }
    puts [format "balance: round %d, latest %.1f ps, aim %.1f ps, %d delay buffers" $round $latest $aim $inserted]
    incr added $inserted
    if {!$inserted} {
      break
    }
    adopt_into_regions
    detailed_placement
  }
  foreach inst [[block] getInsts] {
    if {[string match clkdly_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setSigType CLOCK
        }
      }
    }
  }
  puts "balance: $added delay buffers in the clock tree"
}
