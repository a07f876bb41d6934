# Placed timing of one mode at the slow corner, read with the mode's own constraints

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MODE_SDC)
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# Slack and the clock it belongs to
set mode [file rootname [file tail $::env(MODE_SDC)]]
set worst [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1] {
  set clock [get_property $path endpoint_clock]
  set slack [get_property $path slack]
  if { ![dict exists $worst $clock] || $slack < [dict get $worst $clock] } {
    dict set worst $clock $slack
  }
}
dict for {clock slack} $worst {
  set period [get_property $clock period]
  puts [format "mode %s clock %s period %.4f: worst setup slack %.3f ns (%.1f%% of the period)" $mode \
    [get_name $clock] $period $slack [expr { 100.0 * $slack / $period }]]
}
report_tns -max -digits 3

# Five worst paths, start to end
set paths {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1] {
  lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
foreach path [lrange [lsort -real -index 0 $paths] 0 4] {
  puts [format "%8.3f  %s -> %s" {*}$path]
}
