# SRAM clock pins against the registers, after the tree builder and before timing repair
# The tree builder hangs each SRAM clock pin at the end of a chain of delay buffers. In run chan-7 the two queue
# SRAMs' read clocks arrived 0.31 and 0.52 ns after the core registers' mean at the slow corner, past the latest
# register, which broke the skew limit over registers and macro clock pins. Each macro clock pin here moves up its
# chain to the buffer output whose arrival comes nearest the registers' mean less MACRO_CLOCK_LEAD, and buffers left
# without a load are removed. An earlier read clock also gives the SRAM read path its time back.

source /opt/signoff/sdc.tcl
global macro_block macro_corner
set macro_block [ord::get_db_block]
set macro_corner slow
set lead [expr { [info exists ::env(MACRO_CLOCK_LEAD)] ? $::env(MACRO_CLOCK_LEAD) : 0.1 }]
# A pin from this much before the registers' mean to this much after it stays where the builder put it
set ::macro_window {0.25 0.05}

# Arrival in ns at the slow corner, midway between early and late, of a pin's rising clock
proc macro_clock_arrival { pin } {
  global macro_corner
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    if { $clock in $::env(MACRO_CLOCKS) && [dict exists $corners $macro_corner] } {
      return [list $clock [expr { [dict get $corners $macro_corner] * 1e9 }]]
    }
  }
  return {}
}

# Macro clock pins on a clock net: {iterm instance/pin}
proc macro_clock_pins {} {
  global macro_block
  set found {}
  foreach inst [$macro_block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "CLOCK" || ![$iterm isInputSignal] } {
        continue
      }
      lappend found $iterm
    }
  }
  return $found
}

# The chain of nets above a net, through single-input buffers: {net ...}, nearest first
proc macro_clock_chain { net } {
  set chain {}
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      break
    }
    set input [$driver findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    set net [$input getNet]
    lappend chain $net
  }
  return $chain
}

proc macro_net_arrival { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set pin [sta::find_pin [$iterm getName]]
      return [lindex [macro_clock_arrival $pin] 1]
    }
  }
  return ""
}

estimate_parasitics -placement
set means {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  if { $clock ni $::env(MACRO_CLOCKS) } {
    continue
  }
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    if { [dict exists $corners $macro_corner] } {
      set sum [expr { $sum + [dict get $corners $macro_corner] * 1e9 }]
      incr count
    }
  }
  if { $count } {
    dict set means $clock [expr { $sum / $count }]
  }
}

set moved 0
foreach iterm [macro_clock_pins] {
  set name [$iterm getName]
  set pin [sta::find_pin $name]
  lassign [macro_clock_arrival $pin] clock now
  if { $clock == "" || ![dict exists $means $clock] } {
    utl::warn FLW 980 "Macro clock pin $name has no clock arrival; left as built."
    continue
  }
  set target [expr { [dict get $means $clock] - $lead }]
  # The pin's own net first: its driver's output stands for the pin, less the wire
  set wire [expr { $now - [macro_net_arrival [$iterm getNet]] }]
  set best [$iterm getNet]
  set best_error [expr { abs($now - $target) }]
  foreach net [macro_clock_chain [$iterm getNet]] {
    set at [macro_net_arrival $net]
    if { $at == "" } {
      continue
    }
    set error [expr { abs($at + $wire - $target) }]
    if { $error < $best_error } {
      set best $net
      set best_error $error
    }
  }
  utl::info FLW 981 [format "%s (%s) at %.3f ns, registers' mean %.3f ns, target %.3f ns, %s." $name $clock $now \
    [dict get $means $clock] $target [expr { $best == [$iterm getNet] || ($now - [dict get $means $clock] >= -[lindex $::macro_window 0] && $now - [dict get $means $clock] <= [lindex $::macro_window 1]) ? "left" : "moved to [$best getName]" }]]
  set offset [expr { $now - [dict get $means $clock] }]
  set keep [expr { $best == [$iterm getNet] || ($offset >= -[lindex $::macro_window 0] && $offset <= [lindex $::macro_window 1]) }]
  if { !$keep } {
    # Through the timer's own edits, so that it follows the change
    disconnect_pin [[$iterm getNet] getName] $name
    connect_pin [$best getName] $name
    incr moved
  }
}

# Buffers left without a load, repeatedly up each chain
set removed 0
while { 1 } {
  set dead {}
  foreach inst [$macro_block getInsts] {
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm X]
    if { $output == "NULL" } {
      continue
    }
    set net [$output getNet]
    if { $net == "NULL" || [$net getSigType] != "CLOCK" } {
      continue
    }
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      lappend dead $inst
    }
  }
  if { ![llength $dead] } {
    break
  }
  foreach inst $dead {
    set net [[[$inst findITerm X] getNet] getName]
    set input [[$inst findITerm A] getNet]
    if { $input != "NULL" } {
      disconnect_pin [$input getName] [$inst getName]/A
    }
    disconnect_pin $net [$inst getName]/X
    delete_instance [$inst getName]
    delete_net $net
    incr removed
  }
}
utl::info FLW 982 "Macro clock pins moved: $moved; buffers removed: $removed."

estimate_parasitics -placement
# The timer's search, invalidated by the edits, runs again before the arrivals are read
sta::worst_slack_cmd max
foreach iterm [macro_clock_pins] {
  lassign [macro_clock_arrival [sta::find_pin [$iterm getName]]] clock now
  if { $clock != "" } {
    utl::info FLW 983 [format "%s (%s) now at %.3f ns, registers' mean %.3f ns." [$iterm getName] $clock $now \
      [dict get $means $clock]]
  }
}
