# ==========================================================================
# spares.tcl : spare cell islands on the standard-cell area
# ==========================================================================

set pitch     [dbu $::env(SPARE_PITCH)]
set reach     [dbu $::env(SPARE_REACH)]
set halo      [dbu $::env(MACRO_ROW_HALO)]
set clearance [dbu $::env(SPARE_PIN_CLEARANCE)]
set core      [[block] getCoreArea]
set db        [ord::get_db]

# --------------------------------------------------------------------------
# Island width
# --------------------------------------------------------------------------
set island_width [[$db findMaster $spare_tie] getWidth]
foreach {kind master count} $spare_mix {
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no master $master"
  }
  incr island_width [expr {$count * [[$db findMaster $master] getWidth]}]
}

# --------------------------------------------------------------------------
# Keep-outs: macros with their halo and a pin-access strip along their pin
# edge, and every placement blockage.  The strip is narrower than a pin
# channel, because the moment and fit lanes are placed in pin channels and
# need spares among them.
# --------------------------------------------------------------------------
set keepouts {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  # The memories' pins lie on their west edge, east once mirrored
  if {[$inst getOrient] in {MY R180}} {
    set x1 [expr {[$box xMax] + $clearance}]
  } else {
    set x0 [expr {[$box xMin] - $clearance}]
  }
  lappend keepouts [list $x0 $y0 $x1 $y1]
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set regions {}
foreach region [[block] getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# --------------------------------------------------------------------------
# Rows and their fixed cells
# --------------------------------------------------------------------------
set rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]

set fixed [dict create]
foreach inst [[block] getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

# Free stretches of a row, cut at every region edge so that an island lies
# wholly inside a region or wholly outside it
proc free_stretches {row} {
  global keepouts regions fixed
  lassign $row y0 y1 x0 x1
  set taken {}
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y1 && $by1 > $y0} {
      lappend taken [list $bx0 $bx1]
    }
  }
  foreach entry $regions {
    lassign $entry region rx0 ry0 rx1 ry1
    if {$ry0 < $y1 && $ry1 > $y0} {
      if {$ry0 > $y0 || $ry1 < $y1} {
        lappend taken [list $rx0 $rx1]
      } else {
        lappend taken [list $rx0 $rx0] [list $rx1 $rx1]
      }
    }
  }
  if {[dict exists $fixed $y0]} {
    lappend taken {*}[dict get $fixed $y0]
  }
  set stretches {}
  set start $x0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span a b
    if {$start >= $x1} {
      break
    }
    if {$a > $start} {
      lappend stretches [list $start [expr {min($a, $x1)}]]
    }
    set start [expr {max($start, $b)}]
  }
  if {$start < $x1} {
    lappend stretches [list $start $x1]
  }
  return $stretches
}

# --------------------------------------------------------------------------
# Island sites: the free site nearest to each target
# --------------------------------------------------------------------------
set islands {}

# Rows are cut at the memory walls, so several rows share one height
set stretches {}
foreach row $rows {
  lappend stretches [free_stretches $row]
}

proc nearest_site {tx ty} {
  global rows island_width islands stretches
  set best {}
  set best_cost inf
  foreach row $rows row_stretches $stretches {
    lassign $row y0 y1 x0 x1 site orient
    set dy [expr {abs(($y0 + $y1) / 2 - $ty)}]
    if {$dy >= $best_cost} {
      continue
    }
    foreach stretch $row_stretches {
      lassign $stretch a b
      foreach island $islands {
        lassign $island ix iy
        if {$iy == $y0} {
          # islands already placed in this row split the stretch
          if {$ix < $b && $ix + $island_width > $a} {
            if {$tx < $ix} {
              set b [expr {min($b, $ix)}]
            } else {
              set a [expr {max($a, $ix + $island_width)}]
            }
          }
        }
      }
      if {$b - $a < $island_width} {
        continue
      }
      set x [expr {$tx - $island_width / 2}]
      set x [expr {max($a, min($x, $b - $island_width))}]
      set x [expr {$x0 + int(ceil(double($x - $x0) / $site)) * $site}]
      if {$x + $island_width > $b} {
        set x [expr {$x - $site}]
      }
      if {$x < $a} {
        continue
      }
      set cost [expr {hypot($x + $island_width / 2 - $tx, ($y0 + $y1) / 2 - $ty)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y0 $orient]
      }
    }
  }
  return [list $best $best_cost]
}

proc island_centre {island} {
  global island_width
  lassign $island x y
  return [list [expr {$x + $island_width / 2}] [expr {$y + [dbu 0.135]}]]
}

# A grid target whose nearest free site lies beyond half a pitch is covered
# by its neighbours and gets no island
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines   [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
set grid_islands 0
puts "spares: grid of $columns x $lines targets, island [microns $island_width] um wide"
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set tx [expr {$x_start + $column * $pitch}]
    set ty [expr {$y_start + $line * $pitch}]
    lassign [nearest_site $tx $ty] site cost
    if {$site ne {} && $cost <= $pitch / 2} {
      lappend islands $site
      incr grid_islands
    }
  }
}

# --------------------------------------------------------------------------
# Registers beyond reach get an island of their own, nearest first
# --------------------------------------------------------------------------
proc register_centres {} {
  set centres {}
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      set box [$inst getBBox]
      lappend centres [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $centres
}

proc nearest_island {x y} {
  global islands
  set nearest inf
  foreach island $islands {
    lassign [island_centre $island] cx cy
    set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
  }
  return $nearest
}

# Nearest island distance of each register, kept up to date as islands
# are added.  A register with no free site within reach (one in the pin
# channel between two memory walls, say) is left as it is and counted.
set registers [register_centres]
set nearest [dict create]
foreach register $registers {
  lassign $register name x y
  dict set nearest $name [nearest_island $x $y]
}

proc farthest_register {registers skipped} {
  global nearest
  set worst {}
  set worst_distance -1
  foreach register $registers {
    set name [lindex $register 0]
    if {[dict exists $skipped $name]} {
      continue
    }
    set distance [dict get $nearest $name]
    if {$distance > $worst_distance} {
      set worst_distance $distance
      set worst $register
    }
  }
  return [list $worst $worst_distance]
}

set added_islands 0
set unreachable [dict create]
while {1} {
  lassign [farthest_register $registers $unreachable] worst distance
  if {$distance <= $reach} {
    break
  }
  lassign $worst name x y
  lassign [nearest_site $x $y] site cost
  if {$site eq {} || $cost > $reach} {
    dict set unreachable $name 1
    continue
  }
  if {$added_islands >= 40} {
    error "spares: more than 40 islands added for far registers"
  }
  lappend islands $site
  incr added_islands
  lassign [island_centre $site] cx cy
  foreach register $registers {
    lassign $register name x y
    dict set nearest $name [expr {min([dict get $nearest $name], hypot($cx - $x, $cy - $y))}]
  }
}

# --------------------------------------------------------------------------
# Cells, ties and region membership
# --------------------------------------------------------------------------
set island_index 0
set spare_cells 0
set spare_area 0
set in_regions 0
foreach island $islands {
  lassign $island x y orient
  set prefix [format spare_%02d $island_index]
  set tie [odb::dbInst_create [block] [$db findMaster $spare_tie] ${prefix}_tie]
  set tie_net [odb::dbNet_create [block] ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set island_cells [list $tie]
  foreach {kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create [block] [$db findMaster $master] ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend island_cells $inst
      incr spare_cells
      incr spare_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
  }

  # Abutted in one row, tie first
  set region "NULL"
  lassign [island_centre $island] cx cy
  foreach entry $regions {
    lassign $entry candidate rx0 ry0 rx1 ry1
    if {$x >= $rx0 && $x + $island_width <= $rx1 && $y >= $ry0 && $y < $ry1} {
      set region $candidate
    }
  }
  set position $x
  foreach inst $island_cells {
    $inst setOrient $orient
    $inst setLocation $position $y
    $inst setPlacementStatus FIRM
    if {$region ne "NULL"} {
      $region addInst $inst
    }
    set position [expr {$position + [[$inst getMaster] getWidth]}]
  }
  if {$region ne "NULL"} {
    incr in_regions
  }
  incr island_index
}
odb::dbIntProperty_create [block] spare_islands $island_index

# Combinational spares and ties are never touched by repair; the flops stay
# free, because the tree builder stops on a flop that repair may not touch
set untouched {}
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    lappend untouched [$inst getName]
  }
}
set_dont_touch [get_cells $untouched]
for {set island 0} {$island < $island_index} {incr island} {
  set_dont_touch [get_nets [format spare_%02d_low $island]]
}
global_connect

lassign [farthest_register $registers $unreachable] worst distance
puts [format "spares: %d islands (%d on the %.2f um grid, %d for far registers, %d in regions), %d spare cells, %.2f um2" \
  $island_index $grid_islands [microns $pitch] $added_islands $in_regions $spare_cells \
  [expr {$spare_area / double([[block] getDbUnitsPerMicron]) ** 2}]]
puts [format "spares: %d registers within %.1f um of an island centre" \
  [expr {[llength $registers] - [dict size $unreachable]}] [expr {$distance / double([[block] getDbUnitsPerMicron])}]]
set farthest 0
foreach name [dict keys $unreachable] {
  set farthest [expr {max($farthest, [dict get $nearest $name])}]
}
puts [format "spares: %d registers with no free site within reach, up to %.1f um from an island centre" \
  [dict size $unreachable] [expr {$farthest / double([[block] getDbUnitsPerMicron])}]]
