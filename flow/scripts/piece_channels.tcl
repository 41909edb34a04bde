# PIECE CHANNELS
# The free parts of each pin channel between two facing piece SRAMs, in database units, over the
# SRAMs' width: the two rows along each pin edge, and the middle from ten rows off one pin edge to ten
# rows off the other. The capture flops and input registers that flow/scripts/top_place_guides.tcl
# holds in front of the pins stand in the third to ninth rows off the pin edge, outside these boxes.
proc piece_channel_boxes {block} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pieces {}
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [string match *piece* [$inst getName]]} {
      lappend pieces $inst
    }
  }
  set boxes {}
  foreach upper $pieces {
    if {[$upper getOrient] ne "R0"} {
      continue
    }
    set upper_box [$upper getBBox]
    foreach lower $pieces {
      set lower_box [$lower getBBox]
      if {[$lower getOrient] ne "MX" || [$lower_box yMax] > [$upper_box yMin] ||
          [$lower_box xMax] <= [$upper_box xMin] || [$lower_box xMin] >= [$upper_box xMax]} {
        continue
      }
      set y0 [expr {[$lower_box yMax] + 10 * $row_height}]
      set y1 [expr {[$upper_box yMin] - 10 * $row_height}]
      # Only a facing pair's own channel: a lower SRAM further down is behind another one.
      if {$y1 > $y0 && [$upper_box yMin] - [$lower_box yMax] < [ord::microns_to_dbu 200.0]} {
        set x0 [expr {max([$upper_box xMin], [$lower_box xMin])}]
        set x1 [expr {min([$upper_box xMax], [$lower_box xMax])}]
        lappend boxes [list $x0 [$lower_box yMax] $x1 [expr {[$lower_box yMax] + 2 * $row_height}]]
        lappend boxes [list $x0 $y0 $x1 $y1]
        lappend boxes [list $x0 [expr {[$upper_box yMin] - 2 * $row_height}] $x1 [$upper_box yMin]]
      }
    }
  }
  return $boxes
}
