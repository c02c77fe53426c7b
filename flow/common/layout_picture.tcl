# Routed layout picture, about 640 pixels wide
#
# openroad -exit layout_picture.tcl with DATABASE and PICTURE (.png) in the
# environment

read_db $::env(DATABASE)

proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width / 640.0}] $::env(PICTURE)
}

# The picture needs the GUI's renderer, which runs without a display this way
gui::show draw_picture false
