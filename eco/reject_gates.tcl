# Reject-term gate of each scheduler: the one cell that reads both the scheduler's far3 and base_below_2048
# registers. Its third input is the fault's, which release 1.1 ORs with the warning. Sets reject_gate(c) and
# reject_pin(c) for c = 0 to 3, or stops.
proc find_reject_gates { block } {
  global reject_gate reject_pin
  for { set c 0 } { $c < 4 } { incr c } {
    set readers {}
    foreach register { far3 base_below_2048 } {
      set net [$block findNet "g_channel\\\[$c\\\].u_scheduler/$register"]
      if { $net == "NULL" } {
        error "no net g_channel\[$c\].u_scheduler/$register"
      }
      set names {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend names [[$iterm getInst] getName]
        }
      }
      lappend readers $names
    }
    set common [lmap name [lindex $readers 0] { expr { $name in [lindex $readers 1] ? $name : [continue] } }]
    if { [llength $common] != 1 } {
      error "scheduler $c: [llength $common] cells read both far3 and base_below_2048"
    }
    set gate [$block findInst [lindex $common 0]]
    set pins {}
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if { [$iterm isInputSignal] && $net != "NULL"
        && ![string match *far3 [$net getName]] && ![string match *base_below_2048 [$net getName]] } {
        lappend pins $iterm
      }
    }
    if { [llength $pins] != 1 } {
      error "scheduler $c: reject gate [$gate getName] has [llength $pins] other inputs"
    }
    set reject_gate($c) $gate
    set reject_pin($c) [lindex $pins 0]
  }
}
