# Queues and configuration memory on the north edge, pins facing south

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set queue0 [$block findInst u_queue0/u_macro]
set queue1 [$block findInst u_queue1/u_macro]
set cfgram [$block findInst u_cfgram/u_macro]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_left [expr { double([$core xMin]) / $dbu }]
set cfgram_left [expr { ([$core xMax] - [[$cfgram getMaster] getWidth]) / $site_width * $site_width }]
set core_top [expr { double([$core yMax]) / $dbu }]
set queue0_height [expr { double([[$queue0 getMaster] getHeight]) / $dbu }]
set queue1_height [expr { double([[$queue1 getMaster] getHeight]) / $dbu }]
set cfgram_height [expr { double([[$cfgram getMaster] getHeight]) / $dbu }]

place_macro -macro_name [$queue0 getName] -orientation R0 -exact \
  -location [list $core_left [expr { $core_top - $queue0_height }]]
place_macro -macro_name [$cfgram getName] -orientation R0 -exact \
  -location [list [expr { double($cfgram_left) / $dbu }] [expr { $core_top - $cfgram_height }]]

# The second queue hangs under the first, leaving a channel for the first one's
# pins. It stands off the west edge too, so that channel opens at both ends: the
# SRAMs block Metal1 to Metal4 and no vertical layer crosses them below TopMetal1.
place_macro -macro_name [$queue1 getName] -orientation R0 -exact \
  -location [list [expr { $core_left + $::env(MACRO_GAP) }] \
  [expr { $core_top - $queue0_height - $::env(MACRO_CHANNEL) - $queue1_height }]]

foreach macro [list $queue0 $queue1 $cfgram] {
  $macro setPlacementStatus FIRM
}
