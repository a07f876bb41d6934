# Partitions west to east along the north edge, pins facing the top's strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { double([[[$block findInst u_ch0] getMaster] getWidth]) / $dbu }]
set height [expr { double([[[$block findInst u_ch0] getMaster] getHeight]) / $dbu }]
set top [expr { double([$die yMax]) / $dbu - $::env(NORTH_MARGIN) - $height }]
set left [expr { double([$die xMin]) / $dbu + $::env(NORTH_MARGIN) }]

foreach index {0 1 2 3} {
  set x [expr { $left + $index * ($width + $::env(BLOCK_SPACING)) }]
  place_macro -macro_name u_ch$index -orientation R0 -exact -location [list $x $top]
  [$block findInst u_ch$index] setPlacementStatus FIRM
}
