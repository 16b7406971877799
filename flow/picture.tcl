source [file join [file dirname [info script]] common.tcl]

read_physical
read_def $::env(PICTURE_DEF)

# VIEWS
# Display controls only work inside the viewer, so the drawing runs there. The
# full view shows cells and pins, the small one the same without names.
proc draw_pictures {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set size [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution [expr {$size / 2000.0}] [file join $::build_dir $::level.png]

  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -resolution [expr {$size / 700.0}] [file join $::build_dir ${::level}_small.png]
}

gui::show draw_pictures false
