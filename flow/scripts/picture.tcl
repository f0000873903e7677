# usage: openroad -no_splash -exit flow/scripts/picture.tcl, with QT_QPA_PLATFORM=offscreen
# and PICTURE_ODB, PICTURE_FILE and PICTURE_WIDTH (pixels) in the environment; PICTURE_WIRES shows signal and clock wires
read_db $::env(PICTURE_ODB)

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getBBox] getDX]]
set ::resolution [expr {$width / $::env(PICTURE_WIDTH)}]

proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  if {[info exists ::env(PICTURE_WIRES)]} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution $::resolution $::env(PICTURE_FILE)
}

gui::show draw false
