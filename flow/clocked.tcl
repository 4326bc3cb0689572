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
