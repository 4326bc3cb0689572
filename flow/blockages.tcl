# ==========================================================================
# blockages.tcl : soft blockages in gaps too narrow for a pin channel
# ==========================================================================

# The free strip beside one side of a macro, up to the next macro or the
# core edge, as {x0 y0 x1 y1}
proc side_gap {box side boxes} {
  global core_x0 core_y0 core_x1 core_y1
  lassign $box x0 y0 x1 y1
  switch $side {
    west  { set limit $core_x0 }
    east  { set limit $core_x1 }
    south { set limit $core_y0 }
    north { set limit $core_y1 }
  }
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    set beside_y [expr {$oy0 < $y1 && $oy1 > $y0}]
    set beside_x [expr {$ox0 < $x1 && $ox1 > $x0}]
    switch $side {
      west  { if {$beside_y && $ox1 <= $x0} { set limit [expr {max($limit, $ox1)}] } }
      east  { if {$beside_y && $ox0 >= $x1} { set limit [expr {min($limit, $ox0)}] } }
      south { if {$beside_x && $oy1 <= $y0} { set limit [expr {max($limit, $oy1)}] } }
      north { if {$beside_x && $oy0 >= $y1} { set limit [expr {min($limit, $oy0)}] } }
    }
  }
  switch $side {
    west  { return [list $limit $y0 $x0 $y1] }
    east  { return [list $x1 $y0 $limit $y1] }
    south { return [list $x0 $limit $x1 $y0] }
    north { return [list $x0 $y1 $x1 $limit] }
  }
}

set boxes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

set gaps [dict create]
foreach box $boxes {
  foreach side {west east south north} {
    set gap [side_gap $box $side $boxes]
    lassign $gap x0 y0 x1 y1
    set width [expr {$side in {west east} ? $x1 - $x0 : $y1 - $y0}]
    if {$width > 0.001 && $width < $channel} {
      dict set gaps [lmap value $gap {format %.3f $value}] 1
    }
  }
}
foreach gap [dict keys $gaps] {
  create_blockage -region $gap -soft
}
puts "blockages: [dict size $gaps] soft blockages in narrow gaps"
