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

# Pins that read a scheduler's reject term: the loads of its gate's output, followed through the spare gates
# that release 1.1 puts after it
proc reject_readers { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match spare_* [$inst getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pins {*}[reject_readers [$output getNet]]
        }
      }
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}
set delay [expr { $::env(CORNER) == "slow" ? "max" : "min" }]
set report [open $::env(REPORT) w]
puts $report "# [file tail $::env(SDC)] $::env(CORNER) ($delay): worst path through each scheduler's reject term"
for { set c 0 } { $c < 4 } { incr c } {
  set readers [reject_readers [[$reject_gate($c) findITerm Y] getNet]]
  set through [get_pins [string map {\\ ""} $readers]]
  foreach start { fault warning } {
    set from [get_cells -quiet [expr { $start == "fault" ? "u_timestamp/fault*" : "spare_*" }]]
    set paths {}
    if { [llength $from] } {
      set paths [find_timing_paths -from $from -through $through -path_delay $delay -group_path_count 1]
    }
    foreach path $paths {
      puts $report [format "scheduler %d %-8s slack %7.3f ns from %s to %s" $c $start [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    if { ![llength $paths] } {
      puts $report [format "scheduler %d %-8s no path" $c $start]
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
  report_checks -through [get_pins [string map {\\ ""} [reject_readers [[$reject_gate($c) findITerm Y] getNet]]]] \
    -path_delay $delay -fields {slew cap fanout} -digits 3
}
report_checks -from [get_ports {afe_drv_status[1]}] -path_delay $delay -fields {slew cap fanout} -digits 3
