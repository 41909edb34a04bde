# Writes a PNG of a database: RAST_PICTURE_DB in, RAST_PICTURE_PNG out, RAST_PICTURE_WIDTH pixels wide.
read_db $::env(RAST_PICTURE_DB)

set block [ord::get_db_block]
set width_um [ord::dbu_to_microns [[$block getBBox] getDX]]
set resolution [expr {$width_um / $::env(RAST_PICTURE_WIDTH)}]

# The viewer draws only inside its own event loop, so the drawing steps run there.
set draw {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution $resolution $::env(RAST_PICTURE_PNG)
}
gui::show $draw false
