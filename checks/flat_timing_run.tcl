# Flat timing of ubm_top with its four partitions, one mode at one corner

source [file join [file dirname [info script]] flat_design.tcl]

# Worst paths that enter or leave a partition
proc crossing_paths { delay } {
  set found {}
  foreach path [find_timing_paths -through $::boundary -path_delay $delay -group_path_count $::env(PATHS) \
    -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  return [lrange [lsort -real -index 0 $found] 0 [expr { $::env(PATHS) - 1 }]]
}

set results [dict create \
  setup [worst_slack -max] \
  hold [worst_slack -min] \
  setup_total [total_negative_slack -max] \
  hold_total [total_negative_slack -min] \
  crossing_setup [crossing_paths max] \
  crossing_hold [crossing_paths min]]

# Paths for the record
report_checks -path_delay min_max -format full_clock_expanded -digits 3 > $::env(REPORT)
report_checks -through $boundary -path_delay min_max -format full_clock_expanded -digits 3 >> $::env(REPORT)

set channel [open $::env(RESULTS) w]
puts $channel $results
close $channel
