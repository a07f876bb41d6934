# Top outline: four partitions in a row under a north margin, the top's strip below

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [[$block findInst u_ch0] getMaster]
set width [expr { double([$partition getWidth]) / $dbu }]
set height [expr { double([$partition getHeight]) / $dbu }]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# The outer partitions keep the north margin from the east and west edges too
set die_width [expr { 4 * $width + 3 * $::env(BLOCK_SPACING) + 2 * $::env(NORTH_MARGIN) }]
set die_height [expr { $::env(NORTH_MARGIN) + $height + $::env(STRIP_HEIGHT) }]
set margin_x [expr { ceil($::env(PARTITION_MARGIN) / $site_width) * $site_width }]
set margin_y [expr { ceil($::env(PARTITION_MARGIN) / $row_height) * $row_height }]
set core_width [expr { floor(($die_width - 2 * $margin_x) / $site_width) * $site_width }]
set core_height [expr { floor(($die_height - 2 * $margin_y) / $row_height) * $row_height }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
utl::info FLW 901 "Partition $width x $height um, die $::env(DIE_AREA), core $::env(CORE_AREA)"
