# Paths into the schedulers' reject terms and from the driver warning pin, at one corner in one mode.
# Reads ODB, SPEF, SDC, CORNER (slow or fast), LIBERTY (the corner's files) and REPORT from the environment.

source [file dirname [info script]]/reject_gates.tcl
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
find_reject_gates $block
set delay [expr { $::env(CORNER) == "slow" ? "max" : "min" }]
set report [open $::env(REPORT) w]
puts $report "# [file tail $::env(SDC)] $::env(CORNER) ($delay): slack of the worst path into each reject term"
for { set c 0 } { $c < 4 } { incr c } {
  set pin "[$reject_gate($c) getName]/[[$reject_pin($c) getMTerm] getName]"
  foreach start { fault warning } {
    set from [get_cells -quiet [expr { $start == "fault" ? "u_timestamp/fault*" : "spare_*" }]]
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1 \
      {*}[expr { [llength $from] ? [list -from $from] : "" }]]
    foreach path $paths {
      puts $report [format "scheduler %d %-8s through %-40s slack %7.3f ns from %s" $c $start $pin \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
    if { ![llength $paths] } {
      puts $report [format "scheduler %d %-8s through %-40s no path" $c $start $pin]
    }
  }
}
set paths [find_timing_paths -from [get_ports {afe_drv_status[1]}] -path_delay $delay -group_path_count 1]
foreach path $paths {
  puts $report [format "input afe_drv_status\[1\] to %s slack %7.3f ns" \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
if { ![llength $paths] } {
  puts $report "input afe_drv_status\[1\]: no path"
}
close $report
foreach c {0 1 2 3} {
  report_checks -through [get_pins "[$reject_gate($c) getName]/[[$reject_pin($c) getMTerm] getName]"] \
    -path_delay $delay -fields {slew cap fanout} -digits 3
}
report_checks -from [get_ports {afe_drv_status[1]}] -path_delay $delay -fields {slew cap fanout} -digits 3
