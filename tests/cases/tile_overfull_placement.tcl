# Writes a copy of a placed tile (RAST_CASE_IN) to RAST_CASE_OUT with unconnected sg13g2_buf_16 cells
# added until 66% of its free core holds cells, for the floorplan check to reject at placement.
read_db $::env(RAST_CASE_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set count 0
while {$cell_area < 0.66 * $free} {
  odb::dbInst_create $block $buffer overfill_$count
  set cell_area [expr {$cell_area + double([$buffer getWidth]) * [$buffer getHeight]}]
  incr count
}
puts [format "added %d cells, %.1f%% of the free core holds cells" $count [expr {100.0 * $cell_area / $free}]]
write_db $::env(RAST_CASE_OUT)
