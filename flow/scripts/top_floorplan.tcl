source $::env(RAST_FLOW)/scripts/scan_replace.tcl
remove_buffers

# COLUMNS
# The die is cut into columns west to east in data-flow order. Logic columns have the planned widths,
# and the macro columns follow from the LEF sizes of what they hold plus their channels and halos.
set db [ord::get_db]
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF master $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] piece_width piece_height
lassign [master_size RM_IHPSG13_2P_512x16_c2_bm_bist] head_width head_height
lassign [master_size rast_tile] tile_width tile_height

# SRAM columns keep 60 um beside their macros, where every wire between pin channels turns north or
# south, since no signal layer crosses an SRAM vertically.
set side $::env(RAST_SRAM_SIDE)
set ::rast_columns [dict create \
  front 220.0 \
  piece [expr {2 * $head_width + 20.0 + 2 * $side}] \
  replay 150.0 \
  tiles [expr {$tile_width + 2 * 20.0}] \
  merge 400.0 \
  image [expr {$piece_width + 2 * $side}] \
  readout 250.0]

# Image banks stand in four facing pairs with a pin channel between their pin edges and 20 um between
# backs. Tiles stand four high with plain channels between them.
set image_channel $::env(RAST_IMAGE_CHANNEL)
set piece_channel $::env(RAST_PIECE_CHANNEL)
set image_height [expr {8 * $piece_height + 4 * $image_channel + 3 * 20.0}]
set tiles_height [expr {4 * $tile_height + 3 * $::env(RAST_TILE_CHANNEL)}]
set piece_column_height [expr {$head_height + 4 * $piece_height + 3 * $piece_channel + 2 * 20.0}]

# OUTLINE
# Core corners sit on the 0.48 um site grid and on the 3.78 um rows. The south band stays clear of
# macros and tiles for the register port, scan, clock and reset pins.
set margin_x [expr {42 * 0.48}]
set margin_y [expr {6 * 3.78}]
set core_width 0.0
dict for {column width} $::rast_columns {
  set core_width [expr {$core_width + $width}]
}
set core_width [expr {ceil($core_width / 0.48) * 0.48}]
set core_height [expr {$::env(RAST_SOUTH_BAND) + max($image_height, $tiles_height, $piece_column_height) + 20.0}]
set core_height [expr {ceil($core_height / 3.78) * 3.78}]
set ::env(DIE_AREA) [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
puts [format "Top outline: core %.2f x %.2f um, tile %.2f x %.2f um" $core_width $core_height $tile_width $tile_height]
