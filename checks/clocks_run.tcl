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
set registers [dict create core {} mac {}]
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
    if { !$macro && [llength [dict get $registers $tree]] < 20 } {
      dict lappend registers $tree $pin
    }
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

# Arrival at each clock's port pin, midway between early and late as at the sinks. OpenSTA puts the SDC's
# driving cell on the arcs from the port to its loads, so the pin's own vertex reads 0. The expanded clock path
# of a register on the tree shows the pin's arrival, with the driving cell, on its "(in)" line.
proc port_arrival { clock port registers root } {
  foreach pin $registers {
    set times {}
    set legs {}
    foreach side {min max} {
      # with_output_to_variable would run the report in the global scope and hide its errors
      sta::redirect_string_begin
      set failed [catch { report_checks -path_delay $side -from $pin -format full_clock_expanded -digits 6 } message]
      set text [sta::redirect_string_end]
      if { $failed } {
        error $message
      }
      # The leg from the pin to the first trunk buffer after the test mux, stage by stage
      set leg {}
      set state before
      foreach line [split $text \n] {
        set line [string trimright $line]
        if { $state == "before" && [string match "* ^ $port (in)" $line] } {
          lappend times [lindex $line 1]
          set state leg
        }
        if { $state == "leg" || $state == "last" } {
          lappend leg [list [lindex $line 3] [lindex $line 1]]
          if { $state == "last" } {
            break
          }
          if { [lindex $line 3] == $root } {
            set state last
          }
        }
      }
      lappend legs $leg
    }
    if { [llength $times] == 2 && [lsearch -index 0 [lindex $legs 1] $root] >= 0 } {
      lassign $legs early late
      set stages [lmap stage $early other $late {
        if { [lindex $stage 0] != [lindex $other 0] } {
          error "the early and late legs of $clock differ at [lindex $stage 0]"
        }
        list [lindex $stage 0] [lindex $stage 1] [lindex $other 1]
      }]
      return [list [expr { ([lindex $times 0] + [lindex $times 1]) / 2 }] $stages]
    }
  }
  error "no rising $port (in) line in the early and late clock paths through $root of [llength $registers] registers of $clock"
}

set pins [dict create]
set legs [dict create]
foreach tree {core mac} clock [list $core_clock $mac_clock] {
  set sources [get_property [get_clocks $clock] sources]
  if { [llength $sources] != 1 } {
    error "$clock has [llength $sources] sources, one port expected"
  }
  set port [get_full_name [lindex $sources 0]]
  lassign [port_arrival $clock $port [dict get $registers $tree] [lindex [dict get $roots $tree] 0]] arrival leg
  dict set pins $tree [list $port $arrival]
  dict set legs $tree $leg
}
dict set results pins $pins
dict set results legs $legs

set channel [open $::env(RESULTS) w]
puts $channel $results
close $channel
