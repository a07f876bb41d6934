# ubm_top linked with the partition's netlist under u_ch0 to u_ch3, with
# parasitics and one mode's constraints

foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(CHAN_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes ubm_top

set boundary {}
foreach index {0 1 2 3} {
  set partition [get_cells u_ch$index]
  if { [get_property $partition ref_name] != "ubm_chan" || ![llength [get_cells u_ch$index/*]] } {
    error "u_ch$index is not linked to the partition's netlist"
  }
  set boundary [concat $boundary [get_pins u_ch$index/*]]
}

# Parasitics, the partition's once per instance
puts "ubm_top parasitics: $::env(TOP_SPEF)"
read_spef $::env(TOP_SPEF)
foreach index {0 1 2 3} {
  puts "u_ch$index parasitics: $::env(CHAN_SPEF)"
  read_spef -path u_ch$index $::env(CHAN_SPEF)
}

# Constraints. The port budgets in the SDC follow the tree only once it is marked built.
if { $::env(PROPAGATED) } {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if { $::env(PROPAGATED) } {
  set_propagated_clock [all_clocks]
}

# Every driver that has a load must have parasitics, in full. A driver without a load (an unused QN) has no
# wire and stays out of the count.
set annotation $::env(RESULTS).annotation
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set lines [split [read $channel] \n]
close $channel
set unannotated {}
set partial {}
set list none
foreach line $lines {
  if { [regexp {^Found (\d+) unannotated drivers} $line -> count] } {
    set list unannotated
  } elseif { [regexp {^Found (\d+) partially unannotated drivers} $line -> partial_count] } {
    set list partial
  } elseif { [regexp {^ (\S+)$} $line -> pin] && $list == "unannotated" } {
    set driver [expr { [string first / $pin] < 0 ? [get_ports -quiet $pin] : [get_pins -quiet $pin] }]
    if { ![llength $driver] } {
      error "$annotation names $pin, which is not in the design"
    }
    if { [llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1 } {
      lappend unannotated $pin
    }
  } elseif { [regexp {^ (\S+)$} $line -> pin] && $list == "partial" } {
    lappend partial $pin
  } elseif { [regexp {^  +\S+$} $line] && $list == "partial" } {
    # a load that the driver's parasitics leave out
  } elseif { [string trim $line] != "" } {
    error "unparsed line in $annotation: $line"
  }
}
if { ![info exists count] || ![info exists partial_count] } {
  error "no annotation counts in $annotation"
}
puts "parasitics: $count drivers unannotated, [llength $unannotated] of them with a load, $partial_count partially annotated"
if { [llength $unannotated] || [llength $partial] } {
  puts [join [lrange [concat $unannotated $partial] 0 9] \n]
  error "[llength $unannotated] loaded drivers without parasitics and [llength $partial] partially annotated"
}
