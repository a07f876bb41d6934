# Clock arrival at every sink of the core and MAC trees, one mode at one corner

source [file join [file dirname [info script]] flat_design.tcl]

# Latency of a sink: the arrival of the clock's rising edge, taken from clock
# paths only, since a clock gate's enable also reaches the pins behind it as data.
# Midway between early and late, so that the 5% derates cancel.
proc latency { pin clock } {
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> source] && $source == $clock } {
          lappend arrivals [$path arrival]
        }
      }
      $paths finish
    }
  }
  if { ![llength $arrivals] } {
    return none
  }
  return [expr { ([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2 * 1e9 }]
}

# In shift both trees carry clk_scan
set core_clock [dict get {func_a clk_a func_b clk_b shift clk_scan} $::env(MODE)]
set mac_clock [dict get {func_a clk_mac func_b clk_mac shift clk_scan} $::env(MODE)]
set roots [dict create core [list u_clk_test/u_merge/X $core_clock] mac [list u_clk_mac_test/u_mux/X $mac_clock]]
set results [dict create clock $core_clock]
set on_tree [dict create]
report_worst_slack -max > /dev/null

# Register and macro clock pins behind each tree's root: {pin latency macro}
dict for {tree root} $roots {
  lassign $root root clock
  set sinks {}
  foreach pin [get_fanout -from [get_pins $root] -flat -endpoints_only] {
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    set name [get_full_name $pin]
    set macro [get_property [get_cells -of_objects $pin] is_memory]
    lappend sinks [list $name [latency $pin $clock] $macro]
    dict set on_tree $name 1
  }
  dict set results $tree $sinks
}

# Registers of this mode's clocks on neither tree, the muxes' own flops aside
set stray {}
foreach pin [all_registers -clock [get_clocks [lsort -unique [list $core_clock $mac_clock]]] -clock_pins] {
  set name [get_full_name $pin]
  if { ![dict exists $on_tree $name] && ![string match u_clk_rate/* $name] && ![string match u_clk_test/* $name] } {
    lappend stray $name
  }
}
dict set results stray $stray

set channel [open $::env(RESULTS) w]
puts $channel $results
close $channel
