# ROWS
# Rows stop 10 um short of every macro and tile for pin access, and none run under the keep-out.
cut_rows -halo_width_x 10 -halo_width_y 6

lassign $::env(RAST_KEEPOUT) keepout_width keepout_height
set block [ord::get_db_block]
set keepout_x [ord::microns_to_dbu $keepout_width]
set keepout_y [ord::microns_to_dbu $keepout_height]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $keepout_x || [$box yMin] >= $keepout_y} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {(($keepout_x - [$box xMin] + $site_width - 1) / $site_width) * $site_width + [$box xMin]}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_width
  }
}
