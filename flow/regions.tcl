# ==========================================================================
# regions.tcl : placement regions of the units that the plan places
# ==========================================================================

# Members stay inside their region
proc unit_region {name box patterns} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set count 0
  foreach inst [[block] getInsts] {
    if {[$inst getRegion] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "regions: no instance matches [join $patterns]"
  }
  puts [format "regions: %-8s %6d instances in %.1f %.1f %.1f %.1f" $name $count $x0 $y0 $x1 $y1]
}

set halo $::env(MACRO_ROW_HALO)

# AHB slave, crossings and job control south of the west luma wall
unit_region west \
  [list $core_x0 $core_y0 [expr {$spine_x0 + $channel}] [expr {$band_y0 - $halo}]] \
  {u_ahb_regs.* u_cdc.* u_job_ctrl.*}

# Fill and weighting lanes at the north end of the spine, under the rc_ pins
unit_region fill \
  [list [expr {$spine_x0 + $halo}] [expr {$core_y1 - $band / 3}] [expr {$spine_x1 - $halo}] $core_y1] \
  {u_fill.*}

# Moment lanes in the channel between the chroma walls, and the rest of the
# moments unit below the walls.  The detailed placer keeps other cells out
# of a region, so the rest gets a region of its own rather than the channel.
unit_region lanes \
  [list [expr {$chroma_a_x + $chroma_w + $halo}] $band_y0 [expr {$chroma_b_x - $halo}] $core_y1] \
  {u_moments.g_lane*}
unit_region moments \
  [list $chroma_a_x $core_y0 [expr {$chroma_b_x + $chroma_w}] [expr {$band_y0 - $halo}]] \
  {u_moments.*}
