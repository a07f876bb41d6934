# Partition outline: the north macro row sets the width, the cell area the height

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set queue0 [[$block findInst u_queue0/u_macro] getMaster]
set queue1 [[$block findInst u_queue1/u_macro] getMaster]
set cfgram [[$block findInst u_cfgram/u_macro] getMaster]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# Cell area after scan replacement
# ABC's buffers are removed at the floorplan, so they are left out here.
set scan_growth [dict create]
foreach pair $::env(SCAN_MAP) {
  lassign [split $pair =] plain scan
  set plain_master [[ord::get_db] findMaster $plain]
  set scan_master [[ord::get_db] findMaster $scan]
  dict set scan_growth $plain [expr { double([$scan_master getWidth] - [$plain_master getWidth]) \
    * [$scan_master getHeight] / $dbu / $dbu }]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [string match sg13g2_buf_* [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [dict exists $scan_growth [$master getName]] } {
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
      if { [string match $pattern [$inst getName]] } {
        set excluded 1
      }
    }
    if { !$excluded } {
      set cell_area [expr { $cell_area + [dict get $scan_growth [$master getName]] }]
    }
  }
}

# Core outline
set core_width [expr { double([$queue0 getWidth] + [$cfgram getWidth]) / $dbu + $::env(MACRO_GAP) }]
set core_width [expr { ceil($core_width / $site_width) * $site_width }]
set placed_area [expr { $cell_area * $::env(PLACED_AREA_GROWTH) + $macro_area }]
set core_height [expr { $placed_area / ($::env(PARTITION_UTILIZATION) / 100.0) / $core_width }]
set core_height [expr { ceil($core_height / $row_height) * $row_height }]

# A fixed height keeps the outline of the locked limits, as long as the cells still fit within the
# utilization band
if { [info exists ::env(PARTITION_CORE_HEIGHT)] && $::env(PARTITION_CORE_HEIGHT) ne "" } {
  set derived_height $core_height
  set core_height $::env(PARTITION_CORE_HEIGHT)
  set utilization [expr { 100.0 * $placed_area / ($core_width * $core_height) }]
  utl::info FLW 902 [format "Core height %.2f um fixed, %.2f um derived, %.1f%% utilization" \
    $core_height $derived_height $utilization]
  if { $utilization > $::env(PARTITION_UTILIZATION) + $::env(PARTITION_UTILIZATION_BAND) } {
    utl::error FLW 903 [format "Utilization %.1f%% at the fixed core height is above the band." $utilization]
  }
}
set stack_height [expr { double([$queue0 getHeight] + [$queue1 getHeight]) / $dbu \
  + $::env(MACRO_CHANNEL) + 2 * [lindex $::env(MACRO_HALO) 1] }]
if { $core_height < $stack_height } {
  utl::error FLW 901 "Core height $core_height um is below the queue stack's $stack_height um."
}

set margin_x [expr { ceil($::env(PARTITION_MARGIN) / $site_width) * $site_width }]
set margin_y [expr { ceil($::env(PARTITION_MARGIN) / $row_height) * $row_height }]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr { 2 * $margin_x + $core_width }] \
  [expr { 2 * $margin_y + $core_height }]]
utl::info FLW 900 [format "Cells %.0f um2 after scan, macros %.0f um2, die %s, core %s" \
  $cell_area $macro_area $::env(DIE_AREA) $::env(CORE_AREA)]
