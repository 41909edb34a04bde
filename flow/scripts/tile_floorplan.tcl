source $::env(RAST_FLOW)/scripts/scan_replace.tcl

# ABC's buffers are removed ahead of the outline, so that it follows the logic's own area.
remove_buffers

# OUTLINE
# The core holds the cells, scan flops included, at the planned utilization, in the tile's aspect ratio.
# The flow later gives every load of a tie net a tie cell of its own (each flop's unused RESET_B among
# them), so those are counted now. Core corners sit on the 0.48 um site grid and on the rows.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set copies 1
  if {[string match sg13g2_tie* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set copies [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $copies * $area}]
}
set core_area [expr {$cell_area / ($::env(RAST_UTILIZATION) / 100.0)}]
set row_height 3.78
set core_width [expr {ceil(sqrt($core_area / $::env(RAST_ASPECT)) / 0.48) * 0.48}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin_x [expr {21 * 0.48}]
set margin_y [expr {3 * 3.78}]
set ::env(DIE_AREA) [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
puts [format "Tile outline: %.0f um2 of cells, core %.2f x %.2f um" $cell_area $core_width $core_height]
