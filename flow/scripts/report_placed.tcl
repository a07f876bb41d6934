# Size and slack of the placed level at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Cells without fill, taps, decaps and spares
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_decap* [$master getName]] \
    || [string match spare_* [$inst getName]] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
puts [format "cells %d, area %.0f um2, core %.0f um2, utilization %.1f%%" $cells $cell_area $core_area \
  [expr { 100.0 * $cell_area / $core_area }]]

report_worst_slack -max -digits 3
report_tns -max -digits 3

# Ten worst paths, start to end
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
  lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
  puts [format "%8.3f  %s -> %s" {*}$path]
}
