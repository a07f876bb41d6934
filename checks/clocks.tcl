# Skew and insertion delay of the core and MAC trees on the flat design, limits at the slow corner

source [file join [file dirname [info script]] levels.tcl]

set out $::env(OUT)/clocks
file mkdir $out
lassign $::env(TOP_ARRIVAL_BAND) band_low band_high
set measured [dict create]

try {
  set chan_stage [pick_stage ubm_chan $::env(CHAN_STAGE) 4_cts]
  set top_stage [pick_stage ubm_top $::env(TOP_STAGE) 4_cts]
  set chan_views [level_views ubm_chan $chan_stage]
  set top_views [level_views ubm_top $top_stage]
  set ::env(CHAN_NETLIST) [dict get $chan_views netlist]
  set ::env(TOP_NETLIST) [dict get $top_views netlist]
  set ::env(PROPAGATED) 1
  note "the fast corner reads the SRAMs at fast_1p32V_m55C, since the kit has no -40 C view of them"
  foreach corner {slow fast} {
    puts "$corner parasitics: ubm_chan [dict get $chan_views $corner], ubm_top [dict get $top_views $corner]"
  }

  foreach mode {func_a func_b shift} {
    foreach corner {slow fast} {
      set ::env(MODE) $mode
      set ::env(LIBERTY) $::env([string toupper $corner]_LIBERTY)
      set ::env(CHAN_SPEF) [dict get $chan_views $corner]
      set ::env(TOP_SPEF) [dict get $top_views $corner]
      set ::env(SDC) $::env(TOP_CONSTRAINTS)/$mode.sdc
      set ::env(RESULTS) $out/$mode.$corner.results
      file delete $::env(RESULTS)
      puts "clock arrivals in $mode at the $corner corner"
      run_tool $out/$mode.$corner.log [list sta -no_init -no_splash -threads $::env(THREADS) -exit \
        $checks_dir/clocks_run.tcl]
      set results [read_results $::env(RESULTS) {clock core mac stray pins}]
      foreach tree {core mac} {
        if { ![llength [dict get $results $tree]] } {
          error "$mode $corner: no sinks behind the $tree tree's root"
        }
      }
      dict set measured $mode,$corner $results
    }
  }
} on error {message} {
  puts "FAIL check-clocks: cannot run: $message"
  exit 1
}

# Figures per group of sinks: count, macros, earliest, latest, skew, mean
proc figures { sinks } {
  set latencies [lmap sink $sinks { lindex $sink 1 }]
  set macros [llength [lsearch -all -index 2 $sinks 1]]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  return [list [llength $sinks] $macros $low $high [expr { $high - $low }] \
    [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]]
}

set failures {}
puts "\nubm_chan at $chan_stage, ubm_top at $top_stage. Latencies in ns, midway between early and late, counted from\
  the clock's port pin (the SDC's driving cell ahead of it taken off); the mean from the clock's source is given beside."
dict for {key results} $measured {
  lassign [split $key ,] mode corner
  set clock [dict get $results clock]
  set mac_clock [expr { $mode == "shift" ? "clk_scan" : "clk_mac" }]
  # The targets bind in the functional modes at the slow corner, where the top's balance puts the
  # 4.0 to 4.3 ns band. Shift and the fast corner are reported for information.
  set binding [expr { $mode != "shift" && $corner == "slow" }]
  puts "\n$mode $corner: core tree from $clock, MAC tree from $mac_clock[expr { $binding ? "" : ", for information" }]"
  set mode_failures {}

  # Each tree's latencies less its clock's arrival at the port pin, for the same mode, corner and edge
  set pin_arrivals [dict create core 0.0 mac 0.0]
  foreach tree {core mac} tree_clock [list $clock $mac_clock] {
    if { ![dict exists $results pins $tree] } {
      lappend mode_failures "$mode: no port pin arrival of $tree_clock"
      continue
    }
    lassign [dict get $results pins $tree] port pin_arrival
    if { $pin_arrival == "none" } {
      lappend mode_failures "$mode: $tree_clock does not reach its port pin $port"
      continue
    }
    puts [format "%s tree: %s arrives at its port pin %s at %.4f ns" $tree $tree_clock $port $pin_arrival]
    dict set pin_arrivals $tree $pin_arrival
    if { $tree == "core" || $tree_clock != $clock } {
      puts [format "  %-34s %8s %8s" "leg from the pin, stage" early late]
      foreach stage [dict get $results legs $tree] {
        puts [format "  %-34s %8.4f %8.4f" {*}$stage]
      }
    }
    dict set results $tree [lmap sink [dict get $results $tree] {
      if { [lindex $sink 1] == "none" } { set sink } else { lreplace $sink 1 1 [expr { [lindex $sink 1] - $pin_arrival }] }
    }]
  }
  puts [format "%-5s %-6s %6s %6s %7s %7s %7s %7s %12s %12s" tree group sinks macros first last skew mean "mean(source)" \
    "last(source)"]

  # Sinks that the tree's clock does not reach
  foreach tree {core mac} {
    set unclocked [lsearch -all -inline -index 1 [dict get $results $tree] none]
    if { [llength $unclocked] } {
      lappend mode_failures "$mode: [llength $unclocked] sinks behind the $tree root without its clock ([lindex $unclocked 0 0] ...)"
      dict set results $tree [lsearch -all -inline -not -index 1 [dict get $results $tree] none]
    }
  }

  # Groups: the top's own core registers, each partition, the block, and the MAC tree
  set core [dict get $results core]
  set groups [list [list core top [lsearch -all -inline -not -glob -index 0 $core {u_ch[0-3]/*}]]]
  foreach index {0 1 2 3} {
    lappend groups [list core u_ch$index [lsearch -all -inline -glob -index 0 $core u_ch$index/*]]
  }
  lappend groups [list core block $core]
  set mac [dict get $results mac]
  foreach index {0 1 2 3} {
    lappend groups [list mac u_ch$index [lsearch -all -inline -glob -index 0 $mac u_ch$index/*]]
  }
  lappend groups [list mac block $mac]

  foreach group $groups {
    lassign $group tree name sinks
    if { ![llength $sinks] } {
      lappend mode_failures "$mode: no $tree sinks in $name"
      continue
    }
    lassign [figures $sinks] count macros low high skew mean
    set source_mean [expr { $mean + [dict get $pin_arrivals $tree] }]
    set source_high [expr { $high + [dict get $pin_arrivals $tree] }]
    puts [format "%-5s %-6s %6d %6d %7.3f %7.3f %7.3f %7.3f %12.3f %12.3f" $tree $name $count $macros $low $high $skew \
      $mean $source_mean $source_high]
    switch $tree,$name {
      core,top {
        if { $corner == "slow" && ($mean < $band_low || $mean > $band_high) } {
          lappend mode_failures [format "%s: mean arrival at the top's core registers %.3f ns, outside %s to %s" \
            $mode $mean $band_low $band_high]
        }
      }
      core,block {
        if { $skew > $::env(BLOCK_SKEW_MAX) } {
          lappend mode_failures [format "%s: core skew across the block %.3f ns" $mode $skew]
        }
        if { $high > $::env(CORE_INSERTION_MAX) } {
          lappend mode_failures [format "%s: core insertion %.3f ns" $mode $high]
        }
      }
      mac,block {
        if { $high > $::env(MAC_INSERTION_MAX) } {
          lappend mode_failures [format "%s: MAC insertion %.3f ns" $mode $high]
        }
        if { $macros != 8 } {
          lappend mode_failures "$mode: $macros SRAM clock pins on the MAC tree, 8 expected"
        }
      }
      mac,u_ch0 - mac,u_ch1 - mac,u_ch2 - mac,u_ch3 {
      }
      default {
        if { $skew > $::env(PARTITION_SKEW_MAX) } {
          lappend mode_failures [format "%s: core skew in %s %.3f ns" $mode $name $skew]
        }
        if { $macros != 3 } {
          lappend mode_failures "$mode: $macros SRAM clock pins on the core tree in $name, 3 expected"
        }
      }
    }
  }

  foreach tree {core mac} {
    set sorted [lsort -real -index 1 [dict get $results $tree]]
    if { [llength $sorted] } {
      puts [format "%s first %.3f %s, last %.3f %s" $tree [lindex $sorted 0 1] [lindex $sorted 0 0] \
        [lindex $sorted end 1] [lindex $sorted end 0]]
    }
  }

  set stray [dict get $results stray]
  if { [llength $stray] } {
    lappend mode_failures "$mode: [llength $stray] registers of $clock or $mac_clock on neither tree ([lindex $stray 0] ...)"
  }

  if { $binding } {
    lappend failures {*}$mode_failures
  } else {
    foreach failure $mode_failures {
      puts "  for information: $failure"
    }
  }

  set channel [open $out/$mode.$corner.arrivals w]
  foreach tree {core mac} {
    foreach sink [lsort -real -index 1 [dict get $results $tree]] {
      puts $channel [format "%s %.4f %s" $tree [lindex $sink 1] [lindex $sink 0]]
    }
  }
  close $channel
}
puts "\nLimits: core insertion $::env(CORE_INSERTION_MAX), MAC insertion $::env(MAC_INSERTION_MAX),\
  skew $::env(PARTITION_SKEW_MAX) in a partition and $::env(BLOCK_SKEW_MAX) across the block,\
  top mean $band_low to $band_high ns, in func_a and func_b at slow, all from the port pins. Every arrival from\
  its port pin: $out/MODE.CORNER.arrivals"

if { [llength $failures] } {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "FAIL check-clocks: [llength $failures] of the clock targets missed"
  exit 1
}
puts "PASS check-clocks: skew, insertion and the top's mean arrival from the port pins within their limits in\
  func_a and func_b at slow"
