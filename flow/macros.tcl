# ==========================================================================
# macros.tcl : macro placement of ogee_wpe by query
# ==========================================================================

set core      [[block] getCoreArea]
set core_x0   [microns [$core xMin]]
set core_y0   [microns [$core yMin]]
set core_x1   [microns [$core xMax]]
set core_y1   [microns [$core yMax]]
set channel   $::env(PIN_CHANNEL)
set band      $::env(BAND_HEIGHT)
set stack_gap $::env(MACRO_STACK_GAP)

# Free-standing macros snap to the site grid; walls sit flush with an edge
set site_w    0.054
set grid_y    0.048

proc snap_up {value step {origin 0}} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc snap_down {value step {origin 0}} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Macros by role
# --------------------------------------------------------------------------
set luma      [instances_of fakeram_256x64]
set chroma    [instances_of fakeram_256x128 u_search.*]
set region    [instances_of fakeram_256x128 u_moment_store.*]
set current   [instances_of fakeram7_64x256]
set vectors   [instances_of fakeram7_64x28]

foreach {role count} {luma 8 chroma 4 region 6 current 2 vectors 2} {
  if {[llength [set $role]] != $count} {
    error "macros: found [llength [set $role]] $role macros, expected $count"
  }
}

lassign [macro_size [lindex $luma 0]]    luma_w    luma_h
lassign [macro_size [lindex $chroma 0]]  chroma_w  chroma_h
lassign [macro_size [lindex $region 0]]  region_w  region_h
lassign [macro_size [lindex $current 0]] current_w current_h
lassign [macro_size [lindex $vectors 0]] vectors_w vectors_h

# --------------------------------------------------------------------------
# Columns from west to east
# --------------------------------------------------------------------------
# The spine holds both current buffers with a pin channel between them and
# one to each luma wall; the region block is two macros back to back and a
# third facing them, each pin side on a channel.
set spine_least   [expr {2 * $current_w + 3 * $channel}]
set moments_least $channel
set region_block  [expr {3 * $region_w + 2 * $channel}]
set fixed [expr {2 * $luma_w + 2 * $chroma_w + $spine_least + $moments_least + $region_block}]
set spare [expr {($core_x1 - $core_x0) - $fixed}]
if {$spare < 0} {
  error "macros: the core is [format %.1f [expr {-$spare}]] um too narrow for the columns"
}

# A quarter of the spare width goes to the spine and the rest to the
# moments channel, whose lanes would else crowd it.
set spine_w      [expr {$spine_least + $spare / 4}]
set luma_west_x  $core_x0
set luma_east_x  [snap_down [expr {$luma_west_x + $luma_w + $spine_w}] $site_w $core_x0]
set chroma_a_x   [expr {$luma_east_x + $luma_w}]
set region_c_x   [expr {$core_x1 - $region_w}]
set region_b_x   [snap_down [expr {$region_c_x - $channel - $region_w}] $site_w $core_x0]
set region_a_x   [expr {$region_b_x - $region_w}]
set chroma_b_x   [snap_down [expr {$region_a_x - $channel - $chroma_w}] $site_w $core_x0]

set moments_w [expr {$chroma_b_x - $chroma_a_x - $chroma_w}]
if {$moments_w < $channel} {
  error "macros: moments channel is [format %.1f $moments_w] um, under $channel"
}

# --------------------------------------------------------------------------
# Luma walls, flush with the north edge
# --------------------------------------------------------------------------
# Macros in a wall stand a small gap apart.  Abutted, the lowest read pin
# of the upper macro lies 48 nm above the lower one's obstruction and can't
# be reached without a spacing fault.  The gap is whole M4 pitches, so that
# the pins stay on their tracks.
if {abs($stack_gap / 0.048 - round($stack_gap / 0.048)) > 1e-6} {
  error "macros: stack gap $stack_gap um is not a multiple of the M4 pitch"
}
proc stacked_y {top row height} {
  global stack_gap
  return [expr {$top - ($row + 1) * $height - $row * $stack_gap}]
}

# West wall mirrored so that its pins face the spine
foreach inst [lrange $luma 0 3] row {0 1 2 3} {
  put_macro $inst $luma_west_x [stacked_y $core_y1 $row $luma_h] MY
}
foreach inst [lrange $luma 4 7] row {0 1 2 3} {
  put_macro $inst $luma_east_x [stacked_y $core_y1 $row $luma_h] R0
}
set band_y0 [stacked_y $core_y1 3 $luma_h]
if {abs($core_y1 - $band_y0 - $band) > 0.001} {
  error "macros: the luma walls are [format %.3f [expr {$core_y1 - $band_y0}]] um tall, the band $band um"
}

# --------------------------------------------------------------------------
# Current buffers at the south end of the spine, facing the SAD tree
# --------------------------------------------------------------------------
set spine_x0 [expr {$luma_west_x + $luma_w}]
set spine_x1 $luma_east_x
put_macro [lindex $current 0] [snap_up [expr {$spine_x0 + $channel}] $site_w $core_x0] $band_y0 MY
put_macro [lindex $current 1] [snap_down [expr {$spine_x1 - $channel - $current_w}] $site_w $core_x0] $band_y0 R0

# --------------------------------------------------------------------------
# Chroma walls facing each other across the moments channel
# --------------------------------------------------------------------------
foreach inst [lrange $chroma 0 1] row {0 1} {
  put_macro $inst $chroma_a_x [stacked_y $core_y1 $row $chroma_h] MY
}
foreach inst [lrange $chroma 2 3] row {0 1} {
  put_macro $inst $chroma_b_x [stacked_y $core_y1 $row $chroma_h] R0
}

# --------------------------------------------------------------------------
# Region store along the south-east edge
# --------------------------------------------------------------------------
foreach inst [lrange $region 0 1] row {0 1} {
  put_macro $inst $region_a_x [expr {$core_y0 + $row * ($region_h + $stack_gap)}] R0
}
foreach inst [lrange $region 2 3] row {0 1} {
  put_macro $inst $region_b_x [expr {$core_y0 + $row * ($region_h + $stack_gap)}] MY
}
foreach inst [lrange $region 4 5] row {0 1} {
  put_macro $inst $region_c_x [expr {$core_y0 + $row * ($region_h + $stack_gap)}] R0
}

# --------------------------------------------------------------------------
# Vector store in the south band, below the search spine
# --------------------------------------------------------------------------
set spine_centre [expr {($spine_x0 + $spine_x1) / 2}]
set vectors_y [snap_down [expr {($core_y0 + $band_y0 - $vectors_h) / 2}] $grid_y]
put_macro [lindex $vectors 0] [snap_down [expr {$spine_centre - $channel / 2 - $vectors_w}] $site_w $core_x0] $vectors_y MY
put_macro [lindex $vectors 1] [snap_up [expr {$spine_centre + $channel / 2}] $site_w $core_x0] $vectors_y R0

foreach inst [concat $luma $chroma $region $current $vectors] {
  set box [$inst getBBox]
  puts [format "macro %-44s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Pin extents for the edges, used by pins.tcl
set pin_extent(north) [list [expr {$spine_x0 + 2}] [expr {$spine_x1 - 2}]]
set pin_extent(south) [list [expr {$spine_x0 + 2}] [expr {$spine_x1 - 2}]]
set pin_extent(west)  [list [expr {$core_y0 + 2}] [expr {$band_y0 - 2}]]
set pin_extent(east)  [list [expr {$core_y0 + 2 * $region_h + $stack_gap + 2}] [expr {$core_y1 - 2}]]
