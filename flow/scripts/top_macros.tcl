set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] piece_width piece_height
lassign [master_size RM_IHPSG13_2P_512x16_c2_bm_bist] head_width head_height
lassign [master_size rast_tile] tile_width tile_height

# Macros go on the track grid, 0.48 um across and 0.42 um upward, and stay where they are put.
proc place {inst x y orient} {
  set x [expr {floor($x / 0.48) * 0.48}]
  set y [expr {floor($y / 0.42) * 0.42}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc instances_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lmap pair [lsort -dictionary -index 0 [lmap inst $found {list [$inst getName] $inst}]] {lindex $pair 1}]
}

proc expect {what found count} {
  if {[llength $found] != $count} {
    error "found [llength $found] $what, the floorplan holds $count"
  }
}

set column_x [dict create]
set x $core_x
dict for {column width} $::rast_columns {
  dict set column_x $column $x
  set x [expr {$x + $width}]
}

# HEAD AND PIECE SRAMS
# From the north edge: both head SRAMs side by side, pins down into a channel of their own. Below
# them the piece SRAMs stand in two facing pairs, each pair the two buffers of one piece slot (buffer
# 0 pins down above buffer 1 pins up), so that the two inputs of each piece read-data mux sit in one
# channel and only the mux's output leaves it. Backs of the pairs meet across 20 um.
set heads [instances_of RM_IHPSG13_2P_512x16_c2_bm_bist *]
set pieces [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist *piece*]
expect "head SRAMs" $heads 2
expect "piece SRAMs" $pieces 4
set column [dict get $column_x piece]
set column_width [dict get $::rast_columns piece]
set head_x [expr {$column + ($column_width - 2 * $head_width - 20.0) / 2}]
set y [expr {$core_top - $head_height}]
foreach head $heads {
  place $head $head_x $y R0
  set head_x [expr {$head_x + $head_width + 20.0}]
}
proc piece_sram {buffer slot} {
  set found {}
  foreach inst [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist *piece*] {
    if {[regexp [format {g_buffer\\?\[%d\\?\]\.g_piece\\?\[%d\\?\]} $buffer $slot] [$inst getName]]} {
      lappend found $inst
    }
  }
  expect "piece SRAMs of buffer $buffer slot $slot" $found 1
  return [lindex $found 0]
}
set piece_x [expr {$column + ($column_width - $piece_width) / 2}]
set y [expr {$y - $::env(RAST_PIECE_CHANNEL)}]
foreach buffer {0 1 0 1} slot {0 0 1 1} orient {R0 MX R0 MX} gap [list $::env(RAST_PIECE_CHANNEL) 20.0 $::env(RAST_PIECE_CHANNEL) 0.0] {
  set y [expr {$y - $piece_height}]
  place [piece_sram $buffer $slot] $piece_x $y $orient
  set y [expr {$y - $gap}]
}

# TILES
# Four tiles stand in one column between replay and merge, centred above the south band, pieces in
# from the west and rows out to the east.
set tiles [instances_of rast_tile *]
expect "tiles" $tiles 4
set tile_x [expr {[dict get $column_x tiles] + 20.0}]
set stack [expr {4 * $tile_height + 3 * $::env(RAST_TILE_CHANNEL)}]
set room [expr {$core_top - $core_y - $::env(RAST_SOUTH_BAND)}]
set y [expr {$core_y + $::env(RAST_SOUTH_BAND) + ($room - $stack) / 2 + $stack - $tile_height}]
foreach tile $tiles {
  place $tile $tile_x $y R0
  set y [expr {$y - $tile_height - $::env(RAST_TILE_CHANNEL)}]
}

# IMAGE SRAMS
# Bank 0 at the north edge. Each pair faces across a pin channel that holds both banks' read and
# write registers, and pairs meet back to back across 20 um.
set banks [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist *image*]
expect "image SRAMs" $banks 8
set bank_x [expr {[dict get $column_x image] + ([dict get $::rast_columns image] - $piece_width) / 2}]
set y $core_top
set channel $::env(RAST_IMAGE_CHANNEL)
foreach bank $banks orient {R0 MX R0 MX R0 MX R0 MX} gap [list $channel 20.0 $channel 20.0 $channel 20.0 $channel 0.0] {
  set y [expr {$y - $piece_height}]
  place $bank $bank_x $y $orient
  set y [expr {$y - $gap}]
}

# KEEP-OUT
# The process monitor's corner admits no cells, macros or routing up to Metal5. TopMetal power passes.
lassign $::env(RAST_KEEPOUT) keepout_width keepout_height
set die [$block getDieArea]
set keepout [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [expr {[ord::dbu_to_microns [$die xMin]] + $keepout_width}] [expr {[ord::dbu_to_microns [$die yMin]] + $keepout_height}]]
create_blockage -region $keepout
set tech [[ord::get_db] getTech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $keepout {ord::microns_to_dbu $value}]
}
