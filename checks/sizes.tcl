# Partition utilization, channels between the partitions and the north margin

source [file join [file dirname [info script]] levels.tcl]

try {
  set chan_stage [pick_stage ubm_chan $::env(CHAN_STAGE) 3_place]
  set top_stage [pick_stage ubm_top $::env(TOP_STAGE) 3_place]
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $::env(UBM_CHAN_RESULTS)/$chan_stage.odb
  set top_db [odb::dbDatabase_create]
  odb::read_db $top_db $::env(UBM_TOP_RESULTS)/$top_stage.odb
  set partition [[$partition_db getChip] getBlock]
  set top [[$top_db getChip] getBlock]
  if { [$partition getName] != "ubm_chan" || [$top getName] != "ubm_top" } {
    error "the databases hold [$partition getName] and [$top getName]"
  }
} on error {message} {
  puts "FAIL check-sizes: cannot run: $message"
  exit 1
}
set failures {}

# Partition: cells and macros over the core, without fill, decap, taps and spares
set dbu [$partition getDbUnitsPerMicron]
set core [$partition getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set cell_area 0.0
set macro_area 0.0
foreach inst [$partition getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match spare_* [$inst getName]] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
lassign $::env(UTILIZATION) target band
puts [format "ubm_chan at %s: core %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%% (target %.0f +- %.0f)" \
  $chan_stage $core_area $cell_area $macro_area $utilization $target $band]
if { abs($utilization - $target) > $band } {
  lappend failures [format "utilization %.1f%%" $utilization]
}

# Top: partitions west to east, the gaps between their outlines and their distance from the north edge
set dbu [$top getDbUnitsPerMicron]
set die [$top getDieArea]
set outlines {}
foreach index {0 1 2 3} {
  set inst [$top findInst u_ch$index]
  if { $inst == "NULL" || [[$inst getMaster] getName] != "ubm_chan" } {
    puts "FAIL check-sizes: ubm_top at $top_stage has no ubm_chan instance u_ch$index"
    exit 1
  }
  set box [$inst getBBox]
  lappend outlines [list u_ch$index [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set outlines [lsort -integer -index 1 $outlines]
puts "ubm_top at $top_stage, partitions west to east: [join [lmap outline $outlines { lindex $outline 0 }] {, }]"
set previous {}
foreach outline $outlines {
  lassign $outline name x_low y_low x_high y_high
  set margin [expr { double([$die yMax] - $y_high) / $dbu }]
  puts [format "  %s at (%.2f, %.2f), north margin %.2f um" $name [expr { double($x_low) / $dbu }] \
    [expr { double($y_low) / $dbu }] $margin]
  if { abs($margin - $::env(NORTH_MARGIN)) > 0.5 } {
    lappend failures [format "north margin of %s %.2f um" $name $margin]
  }
  if { [llength $previous] } {
    set channel [expr { double($x_low - [lindex $previous 3]) / $dbu }]
    puts [format "  channel %s to %s %.2f um" [lindex $previous 0] $name $channel]
    if { $channel < 0 || $channel > $::env(CHANNEL_MAX) } {
      lappend failures [format "channel %s to %s %.2f um" [lindex $previous 0] $name $channel]
    }
  }
  set previous $outline
}
puts "Limits: channels 0 to $::env(CHANNEL_MAX) um, north margin $::env(NORTH_MARGIN) um"

if { [llength $failures] } {
  puts "FAIL check-sizes: [join $failures {, }]"
  exit 1
}
puts "PASS check-sizes: utilization, channels and north margin as planned"
