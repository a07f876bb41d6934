# Top clock balance, after the tree builder and before timing repair
# Delay cells go in front of each quarter's, gate branch's and partition's buffer of the trunks, a few rounds at the
# slow corner, until the top's core registers arrive at the AFE budgets' reference (the specification's 4.0 to
# 4.3 ns band) and the partitions' registers arrive with them. A partition's registers are its pin's arrival plus
# the insertion in its slow timing view, midway between its clock-tree-path arcs.

source /opt/signoff/sdc.tcl
# Hooks are sourced inside a procedure, so the values the procedures below share are global
global block corner delay_cells
set block [ord::get_db_block]
set corner slow
set delay_cells { sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_2 0.1 }

# Clock ports within the fanout limit
# The flow clones a clock inverter next to each register it clocks before the tree is built. With release 1.3's
# reset-age flops in the rate mux, clk_a drove the AND gate and eight cloned inverters, nine pins against the
# Liberty limit of 8 (run top-24, sign-off's electrical check). One buffer at their centre takes the inverters over.
proc buffer_port_inverters { limit } {
  global block
  set dbu [$block getDbUnitsPerMicron]
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if { [$port getIoType] != "INPUT" || $net == "NULL" || [llength [$net getITerms]] <= $limit } {
      continue
    }
    set loads {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [string match *_inv_* [[$inst getMaster] getName]] } {
        lappend loads [sta::find_pin [$iterm getName]]
        set box [$inst getBBox]
        incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
    set count [llength $loads]
    set name [$net getName]_port_fanout
    if { $count > 1 } {
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name $name -net_name ${name}_clock \
        -location [list [expr { double($x) / $count / $dbu }] [expr { double($y) / $count / $dbu }]]
    }
    set left [llength [$net getITerms]]
    if { $left > $limit } {
      utl::error FLW 985 "Port [$port getName] still drives $left pins after buffering $count inverters."
    }
    utl::info FLW 984 "Port [$port getName]: $count inverters moved behind $name, $left pins left on the port."
  }
}
# The tree's cluster size is set to the Liberty fanout limit
buffer_port_inverters $::env(CTS_CLUSTER_SIZE)

proc view_insertion { pin } {
  # The registers' mean insertion, where the partition's views give it
  set means [file rootname [lindex $::env(BLOCK_SLOW_VIEWS) 0]].insertion
  if { [file exists $means] } {
    set file [open $means]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    foreach line $lines {
      if { [lindex $line 0] == $pin } {
        return [lindex $line 1]
      }
    }
  }
  set file [open [lindex $::env(BLOCK_SLOW_VIEWS) 0]]
  set text [read $file]
  close $file
  if { ![regexp "pin\\(\"$pin\"\\) \\{(.*?)\n    \\}" $text found group] } {
    utl::error FLW 970 "The partition's slow view has no pin $pin."
  }
  # Midway between the earliest and the latest register, as for the top's own registers
  set total 0.0
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)}]
    if { ![regexp $pattern $group found value] } {
      return 0.0
    }
    set total [expr { $total + $value }]
  }
  return [expr { $total / 2 }]
}

# Branch of every sink below a quarter buffer, found by walking down the clock nets
proc quarter_sinks { tree } {
  global block
  set found [dict create]
  foreach branch {quarter0 quarter1 quarter2 quarter3 gates0 gates1 gates2 gates3 afe} {
    set root [$block findInst clk_${tree}_$branch]
    if { $root == "NULL" } {
      continue
    }
    set nets [list [[$root getFirstOutput] getNet]]
    while { [llength $nets] } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        set gate [expr { [[$inst getMaster] getName] in $::env(CLOCK_GATE_CELLS) }]
        if { $output != "NULL" && [$output getNet] != "NULL" && ($gate || [[$output getNet] getSigType] == "CLOCK") } {
          lappend nets [$output getNet]
        } else {
          dict set found [$inst getName] $branch
        }
      }
    }
  }
  return $found
}

# {branch mean_ns}: the top's registers of each quarter, and each partition's pin plus its view's insertion
proc arrivals { tree clock partition_pin insertion } {
  global block corner
  estimate_parasitics -placement
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    if { ![dict exists $corners $corner] } {
      continue
    }
    set time [expr { [dict get $corners $corner] * 1e9 }]
    set name [sta::get_full_name $pin]
    if { [string match u_clk_* $name] } {
      continue
    }
    if { [regexp {^u_ch([0-3])/(.*)$} $name found index port] } {
      if { $port == $partition_pin } {
        dict lappend sums partition$index [expr { $time + $insertion }]
      }
      continue
    }
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    if { [dict exists $::branches($tree) $inst] } {
      dict lappend sums [dict get $::branches($tree) $inst] $time
    }
  }
  set means [dict create]
  dict for {branch times} $sums {
    dict set means $branch [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  }
  return $means
}

proc delay_branch { tree branch need round } {
  global block delay_cells
  foreach {cell step} $delay_cells {
    if { $need >= $step } {
      set buffer [$block findInst clk_${tree}_$branch]
      set name clk_${tree}_${branch}_delay$round
      set location [lmap value [$buffer getLocation] { expr { $value / double([$block getDbUnitsPerMicron]) } }]
      insert_buffer -buffer_cell $cell -load_pins [get_pins clk_${tree}_$branch/A] -buffer_name $name -net_name ${name}_clock \
        -location $location
      return 1
    }
  }
  return 0
}

# Scan leg of the test mux
# In shift clk_scan reaches the core tree through the test mux alone, while the functional clocks pass the rate mux
# first, so a partition's core pin ran 0.62 ns further ahead of its MAC pin in shift than in the functional modes
# (run top-14 after the tree), and the partitions' pointer crossings missed hold (check-flat-timing, top-11). Delay
# cells in front of every load of clk_scan in the test mux (its gate and the inverters of its enable chain, so that
# the chain keeps its timing against the gate) bring the two pins as far apart in shift as in the functional modes.
proc pin_arrival { name clock } {
  global corner
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
  if { ![dict exists $times $clock $corner] } {
    utl::error FLW 975 "No $clock arrival at $name."
  }
  return [expr { [dict get $times $clock $corner] * 1e9 }]
}

set scan_loads {}
foreach iterm [[$block findNet $::env(SCAN_CLOCK_NET)] getITerms] {
  if { [$iterm isInputSignal] && [string match $::env(SCAN_LEG_PATTERN) [[$iterm getInst] getName]] } {
    lappend scan_loads [sta::find_pin [$iterm getName]]
  }
}
for { set round 1 } { $round <= 4 } { incr round } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  # The MAC pin's lead over the core pin, in shift against the functional modes
  set core_pin $::env(SCAN_LEG_CORE_PIN)
  set mac_pin $::env(SCAN_LEG_MAC_PIN)
  set need [expr { ([pin_arrival $mac_pin $::env(SCAN_CLOCK_NAME)] - [pin_arrival $core_pin $::env(SCAN_CLOCK_NAME)]) \
    - ([pin_arrival $mac_pin $::env(CLOCK_MAC_NAME)] - [pin_arrival $core_pin $::env(CLOCK_CORE_NAME)]) }]
  utl::info FLW 976 [format "Round %d, in shift the core pin leads by %.3f ns more than in the functional modes." \
    $round $need]
  set inserted 0
  foreach {cell step} $delay_cells {
    if { $need >= $step } {
      set name clk_scan_leg_delay$round
      set location [lmap value [[$block findInst $::env(SCAN_LEG_GATE)] getLocation] \
        { expr { $value / double([$block getDbUnitsPerMicron]) } }]
      insert_buffer -buffer_cell $cell -load_pins $scan_loads -buffer_name $name -net_name ${name}_clock -location $location
      # The next cell goes ahead of this one, whatever name the tool gave it
      set gate_input [[$block findInst $::env(SCAN_LEG_GATE)] findITerm A]
      set inserted_cell [[[$gate_input getNet] getFirstOutput] getInst]
      set scan_loads [list [sta::find_pin [[$inserted_cell findITerm A] getName]]]
      incr inserted
      break
    }
  }
  if { !$inserted } {
    break
  }
}

set ::branches(core) [quarter_sinks core]
set ::branches(mac) [quarter_sinks mac]
set core_insertion [view_insertion clk_core]
set mac_insertion [view_insertion clk_mac]
for { set round 1 } { $round <= 6 } { incr round } {
  set inserted 0

  # Core: the quarters at the band's reference, the partitions with them
  set core [arrivals core $::env(CLOCK_CORE_NAME) clk_core $core_insertion]
  set partitions [lmap index {0 1 2 3} { dict get $core partition$index }]
  set target [expr { max($::env(CLOCK_CORE_TARGET), min($::env(CLOCK_CORE_CEILING), [tcl::mathfunc::max {*}$partitions])) }]
  set core_target $target
  dict for {branch mean} $core {
    # The AFE output registers run later than the rest by the offset that their output window asks for
    set goal [expr { $branch == "afe" ? $target + $::env(CLOCK_AFE_OFFSET) : $target }]
    utl::info FLW 971 [format "Round %d, core %s at %.3f ns, target %.3f ns." $round $branch $mean $goal]
    incr inserted [delay_branch core $branch [expr { $goal - $mean }] $round]
  }

  # MAC: with the core registers, so that the two trees also meet in scan shift, where both carry clk_scan
  set mac [arrivals mac $::env(CLOCK_MAC_NAME) clk_mac $mac_insertion]
  if { $round == 1 } {
    set mac_target [expr { max($::env(CLOCK_CORE_TARGET), [tcl::mathfunc::max {*}[dict values $mac]]) }]
  }
  set target $mac_target
  dict for {branch mean} $mac {
    utl::info FLW 972 [format "Round %d, MAC %s at %.3f ns, target %.3f ns." $round $branch $mean $target]
    incr inserted [delay_branch mac $branch [expr { $target - $mean }] $round]
  }

  if { !$inserted } {
    break
  }
}
utl::info FLW 973 "Clock balance ended after round $round."

# Gated subtrees
# The builder balances each gate's subtree on its own, so a gate with few registers runs ahead of the rest of its
# branch: the schedulers' timestamp gates, two levels deep, clocked 48 registers at 3.61 ns against a 4.08 ns mean in
# run top-11. Delay cells go in front of such a gate's clock pin until its registers' mean is within 0.1 ns of the
# target.
proc gate_sinks { gate } {
  set found {}
  set nets [list [[$gate getFirstOutput] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if { $output != "NULL" && [$output getNet] != "NULL" && [[$output getNet] getSigType] == "CLOCK" } {
        lappend nets [$output getNet]
      } else {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(CLOCK_GATE_CELLS) && [$inst getFirstOutput] != "NULL" \
    && [[$inst getFirstOutput] getNet] != "NULL" } {
    lappend gates $inst
  }
}
for { set round 1 } { $round <= 4 } { incr round } {
  estimate_parasitics -placement
  set times [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] $::env(CLOCK_CORE_NAME)] {
    if { [dict exists $corners $corner] } {
      dict set times [[sta::sta_to_db_inst [$pin instance]] getName] [expr { [dict get $corners $corner] * 1e9 }]
    }
  }
  set inserted 0
  foreach gate $gates {
    set values {}
    foreach name [gate_sinks $gate] {
      if { [dict exists $times $name] } {
        lappend values [dict get $times $name]
      }
    }
    if { ![llength $values] } {
      continue
    }
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    set need [expr { $core_target - $mean }]
    if { $need < 0.1 } {
      continue
    }
    foreach {cell step} $delay_cells {
      if { $need >= $step } {
        set location [lmap value [$gate getLocation] { expr { $value / double([$block getDbUnitsPerMicron]) } }]
        set name clk_gate[llength [dict keys $times]]_${round}_[lsearch $gates $gate]
        insert_buffer -buffer_cell $cell -load_pins [sta::find_pin [[$gate findITerm CLK] getName]] \
          -buffer_name $name -net_name ${name}_clock -location $location
        utl::info FLW 974 [format "Round %d, gate %s: %d registers at %.3f ns, target %.3f ns, %s added." $round \
          [$gate getName] [llength $values] $mean $core_target $cell]
        incr inserted
        break
      }
    }
  }
  if { !$inserted } {
    break
  }
}
