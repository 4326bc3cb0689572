# ==========================================================================
# image.tcl : layout picture of a saved stage
# ==========================================================================

source $::env(TECH_VIEWS)
foreach lef [concat $tech(lef) $tech(cell_lef) $tech(macro_lef)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Display controls need the window, so the views are drawn from inside it
proc save_views {} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set pixels 1200
  if {[info exists ::env(IMAGE_PIXELS)]} {
    set pixels $::env(IMAGE_PIXELS)
  }
  set resolution [expr {$height / $pixels}]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true
  save_image -resolution $resolution $::env(IMAGE_PNG)

  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  save_image -resolution $resolution [file rootname $::env(IMAGE_PNG)]_grid.png
}

gui::show "save_views" false
