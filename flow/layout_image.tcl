# Picture of a database for the README

read_db $::env(IMAGE_ODB)

# The view is drawn only inside a running window, even an offscreen one.
gui::show {
  set die_height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Whole die, or the area in um given as IMAGE_AREA
  if {[info exists ::env(IMAGE_AREA)]} {
    lassign $::env(IMAGE_AREA) x1 y1 x2 y2
    save_image -area $::env(IMAGE_AREA) -resolution [expr {($y2 - $y1) / 560.0}] $::env(IMAGE_PNG)
  } else {
    save_image -resolution [expr {$die_height / 560.0}] $::env(IMAGE_PNG)
  }
} false
