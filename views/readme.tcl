# README of the hand-off views, written by make views

set views $::env(VIEWS)
set descriptions {
  ubm_top.gds        "layout of the block, with the four ubm_chan placements merged in"
  ubm_chan.gds       "layout of the channel partition"
  ubm_top.lef        "abstract of the block: pins, obstructions, VDD and VSS on TopMetal2"
  ubm_chan.lef       "abstract of the partition: pins, obstructions, VDD and VSS on TopMetal1"
  ubm_top.v          "netlist of the block, with the ubm_chan module ahead of ubm_top"
  ubm_chan.spef      "parasitics of the partition (one corner, see below)"
  ubm_top_*.spef     "parasitics of the block's own nets at that corner"
  ubm_top_*_*.lib    "timing model of the block in that mode and corner"
  ubm_chan_*.lib     "timing model of the partition at that corner, clock arcs from its clock pins"
  ubm_top_*.sdc      "constraints of the block in that mode"
}

set file [open $views/README w]
puts $file "Vashkari-UBM hand-off views"
puts $file ""
puts $file "Written by make views from the routed databases in"
puts $file "  $::env(TOP_RESULTS)"
puts $file "  $::env(CHAN_RESULTS)"
puts $file "and, for the partitions inside the top's models, the flow's partition views in"
puts $file "  $::env(ABSTRACT)"
puts $file "Do not edit: rerun make views."
puts $file ""
puts $file "Files"
foreach name [lsort [glob -tails -directory $views *]] {
  if { $name eq "README" || [file isdirectory $views/$name] } continue
  dict for {pattern text} $descriptions {
    if { [string match $pattern $name] } {
      puts $file [format "  %-24s %s" $name $text]
      break
    }
  }
}
puts $file {
Modes are func_a (clk_a, 138.24 MHz, on the core tree), func_b (clk_b, 122.88 MHz) and shift
(clk_scan, 25 MHz, on both trees). Corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast
(1.32 V, -40 C, SRAMs at -55 C).

Context that the constraints assume
  AFE clock pin       reached by the chip's tree 4.0 ns after our clock port
  AFE budgets         65% of the period at the AFE clock pin (4.70 ns in func_a, 5.29 ns in func_b),
                      0.3 ns hold
  Core registers      mean clock arrival 4.0 to 4.3 ns after the clock port, at slow; the SDCs restate
                      the AFE budgets against that band, so inputs get 0.0 to 4.70 ns (5.29 ns) and
                      outputs -0.3 to 5.00 ns (5.59 ns) against the register nearest the mean
  MAC stream          4.0 ns each way against the mean MAC register arrival, outputs with -0.3 ns hold
  Scan                16.0 ns each way on clk_scan, outputs with -0.3 ns hold
  Port drive          every input driven by sg13g2_buf_4, every output loaded with 20 fF; the
                      models leave the driving cell off the clock ports (see below)
  Uncertainty         setup 3% of each period, hold 50 ps
  On-chip variation   derates 0.95 early and 1.05 late

The SDCs name their reference registers through at_mean_arrival, which comes from the sign-off
command's sdc.tcl (/opt/signoff/sdc.tcl). They read the routed database, since the reference is a
register clock pin of the block.

The Liberty models were written by OpenROAD's write_timing_model, one corner to a session, from the
routed block with its extracted parasitics and propagated clocks. They hold no port delays, no
external loads and no on-chip variation derates: the chip's own constraints add those. The output
tables take the load at the pin. Each clock-to-output arc is the latest arrival, so the earliest,
which a hold check at the receiver would need, is not in the models. make check-views compares
each model's port timing with that of its routed level and writes its reports into check/.

The kit's extraction rules have one process corner, so the three SPEF files hold the same
parasitics, equal to those of the flow's own extraction.}

# Clock ports and their slews, from the files of the slew sessions
set slews {}
foreach path [lsort [glob -directory $views/slews *.txt]] {
  set name [file rootname [file tail $path]]
  if { ![regexp {^(ubm_chan|ubm_top)_(?:(\w+)_)?(slow|typ|fast)$} $name -> design mode corner] } {
    error "$path: no level and corner in the name"
  }
  set slew_file [open $path]
  foreach line [split [string trim [read $slew_file]] "\n"] {
    lassign $line port rise fall
    dict lappend slews [list $design $port $corner] [list $mode $rise $fall]
  }
  close $slew_file
}

puts $file ""
puts $file "Clock ports"
if { $::env(VIEW_CLOCK_DRIVER) } {
  puts $file {
These models were written with VIEW_CLOCK_DRIVER=1 and are not for hand-off: the top's clock ports keep
the constraints' sg13g2_buf_4 driving cell, whose delay enters every clock arc of the top's models.}
} else {
  puts $file {
Every clock arc of the models starts at the clock port pin: no driving cell is on a clock port while
the models are written, since the chip drives these pins from its own tree. Each clock port instead
gets the slew that the constraints' sg13g2_buf_4 gives it on the routed net at that corner, which a
session of its own measures with the constraints as written. Inputs other than clocks keep the
driving cell. The top's models contain the partition's views that the block was built with.}
}
puts $file ""
puts $file [format "  %-9s %-10s %-7s %-12s %9s %9s" Level Pin Corner Modes "Rise (ns)" "Fall (ns)"]
foreach pin [lsort -unique [lmap key [dict keys $slews] { lrange $key 0 1 }]] {
  lassign $pin design port
  foreach corner {slow typ fast} {
    if { ![dict exists $slews [list $design $port $corner]] } continue
    set entries [dict get $slews [list $design $port $corner]]
    if { [llength [lsort -unique [lmap entry $entries { lrange $entry 1 2 }]]] == 1 } {
      set modes [expr { $design eq "ubm_chan" ? "-" : "all" }]
      set entries [list [list $modes {*}[lrange [lindex $entries 0] 1 2]]]
    }
    foreach entry $entries {
      lassign $entry mode rise fall
      puts $file [format "  %-9s %-10s %-7s %-12s %9s %9s" $design $port $corner $mode $rise $fall]
    }
  }
}
close $file
