# Partition pins: scan through the gap between the north macros, every other
# interface on the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set queue0 [$block findInst u_queue0/u_macro]
set cfgram [$block findInst u_cfgram/u_macro]

set scan_pins [get_ports {scan_* test_mode}]
set clock_pins [get_ports {clk_core clk_mac}]
set south_pins {}
foreach port [get_ports *] {
  if { [lsearch -exact $scan_pins $port] < 0 && [lsearch -exact $clock_pins $port] < 0 } {
    lappend south_pins $port
  }
}

set gap_left [expr { double([[$queue0 getBBox] xMax]) / $dbu }]
set gap_right [expr { double([[$cfgram getBBox] xMin]) / $dbu }]
set_io_pin_constraint -pin_names $scan_pins -region top:$gap_left-$gap_right

# Both clocks enter at the middle of the south edge, where the top's trunk taps the partition
set centre [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set_io_pin_constraint -pin_names $clock_pins -region bottom:[expr { $centre - 5 }]-[expr { $centre + 5 }]
set_io_pin_constraint -pin_names $south_pins -region bottom:*

source [file dirname [info script]]/pin_groups.tcl
