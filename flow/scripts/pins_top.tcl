# Top pins: MAC at the top of the central channel, scan above each partition,
# AFE, clocks, resets and control at the south centre beside the summer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Scan chains 4c to 4c+3 enter straight above partition c's own scan pins
foreach index {0 1 2 3} {
  set partition [$block findInst u_ch$index]
  set left [[[$partition findITerm {scan_in[0]}] getBBox] xMin]
  set right $left
  foreach iterm [$partition getITerms] {
    if { [string match scan_* [[$iterm getMTerm] getName]] } {
      set left [expr { min($left, [[$iterm getBBox] xMin]) }]
      set right [expr { max($right, [[$iterm getBBox] xMax]) }]
    }
  }
  set pins {}
  for { set bit [expr { 4 * $index }] } { $bit < 4 * $index + 4 } { incr bit } {
    lappend pins "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set_io_pin_constraint -pin_names $pins \
    -region top:[expr { $left / $dbu - 20 }]-[expr { $right / $dbu + 20 }]
}

# MAC stream, the top's own chains and the scan controls over the central channel
set channel [expr { ([[[$block findInst u_ch1] getBBox] xMax] + [[[$block findInst u_ch2] getBBox] xMin]) \
  / 2.0 / $dbu }]
set north_pins [get_ports {mac_* scan_en test_mode scan_in[16] scan_in[17] scan_in[18] scan_in[19]
  scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr { $channel - 120 }]-[expr { $channel + 120 }]

set centre [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set south_pins [get_ports {afe_* clk_* rst_* rate_sel}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr { $centre - 150 }]-[expr { $centre + 150 }]

source [file dirname [info script]]/pin_groups.tcl
