# Release 1.1 metal-only ECO on the routed release 1.0 top: the driver warning rejects grants
#
# The warning pin drives a spare buf_4 as its port buffer, which feeds a spare flop on an ungated leaf of the core
# tree. Spare gates then OR the flop's output into each scheduler's reject term. No cell is added, removed or
# moved: only connections change, and the touched nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/reject_gates.tcl
load_design 6_0_start.odb 6_0_start.sdc
read_spef $::env(RESULTS_DIR)/6_0_start.spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Incremental global route records every connection made from here on
source $::env(FASTROUTE_TCL)
source [file dirname [info script]]/../flow/scripts/global_route.tcl
global_route -start_incremental
set touched [dict create]
set log [open $::env(REPORTS_DIR)/eco_changes.txt w]

proc microns { value } {
  return [format %.1f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

proc place_of { inst } {
  return "([microns [lindex [$inst getLocation] 0]], [microns [lindex [$inst getLocation] 1]])"
}

proc distance { inst x y } {
  lassign [$inst getLocation] ix iy
  return [expr { abs($ix - $x) + abs($iy - $y) }]
}

# Moves one pin to a net; both nets are routed again
proc reconnect { inst pin net } {
  global touched log
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  puts $log "[$inst getName]/$pin [[$inst getMaster] getName] [place_of $inst]:\
    [expr { $old == "NULL" ? "-" : [$old getName] }] -> [$net getName]"
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    error "net $name exists already"
  }
  return $net
}

# Spare clusters
# Spares are named spare_CLUSTER_INDEX, and each cluster has one cell of every spare master
set clusters [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> cluster index] } {
    dict set clusters $cluster [[$inst getMaster] getName] $inst
  }
}
if { [dict size $clusters] == 0 } {
  error "no spare cells in the database"
}
proc spare { cluster master } {
  global clusters
  if { ![dict exists $clusters $cluster $master] } {
    error "cluster $cluster has no spare $master left"
  }
  set inst [dict get $clusters $cluster $master]
  dict unset clusters $cluster $master
  # Spare gates are dont_touch, which also bars new connections
  $inst setDoNotTouch 0
  return $inst
}
# The nearest cluster that still has a spare of the master
proc nearest_cluster { x y master } {
  global clusters
  set best ""
  dict for {cluster cells} $clusters {
    if { ![dict exists $cells $master] } {
      continue
    }
    set reach [distance [dict get $cells $master] $x $y]
    if { $best == "" || $reach < $best_reach } {
      set best $cluster
      set best_reach $reach
    }
  }
  if { $best == "" } {
    error "no spare $master left"
  }
  return $best
}

# Reject gates
find_reject_gates $block
for { set c 0 } { $c < 4 } { incr c } {
  puts $log "scheduler $c reject gate [$reject_gate($c) getName] [[$reject_gate($c) getMaster] getName]\
    [place_of $reject_gate($c)], fault input [[$reject_pin($c) getMTerm] getName] on [[$reject_pin($c) getNet] getName]"
}

# Port buffer and warning register
# The cluster nearest the pin takes both. Spare inverters of the nearest clusters join the pin's net until their
# gate area keeps the long wire from the pin within the antenna ratio, since a metal-only change can add no diode.
# Sign-off counts inverters as port buffers, and other gates there as logic at the port. A spare mux2, its select
# on the cluster's tie-low net, and pairs of inverting spares (ECO_HOLD_STAGES) delay the register's input for hold.
set port [$block findBTerm {afe_drv_status[1]}]
set pin_net [$port getNet]
if { [llength [$pin_net getITerms]] != 0 } {
  error "afe_drv_status\[1\] already drives [llength [$pin_net getITerms]] pins"
}
set pin_box [$port getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set port_cluster [nearest_cluster $pin_x $pin_y sg13g2_buf_4]
puts $log "port cluster $port_cluster, its buf_4 [microns [distance [dict get $clusters $port_cluster sg13g2_buf_4] \
  $pin_x $pin_y]] um from the pin"

set port_buffer [spare $port_cluster sg13g2_buf_4]
reconnect $port_buffer A $pin_net
set warning_in [new_net warning_in]
reconnect $port_buffer X $warning_in

foreach master $::env(ECO_ANTENNA_GATES) {
  set gate [spare [nearest_cluster $pin_x $pin_y $master] $master]
  foreach iterm [$gate getITerms] {
    if { [$iterm isInputSignal] } {
      reconnect $gate [[$iterm getMTerm] getName] $pin_net
    }
  }
}

set delay [spare $port_cluster sg13g2_mux2_1]
set warning_delayed [new_net warning_delayed]
reconnect $delay A0 $warning_in
reconnect $delay X $warning_delayed

# Each further stage is an inverting gate with all its inputs joined; they come in pairs
set stage 0
foreach master $::env(ECO_HOLD_STAGES) {
  set gate [spare $port_cluster $master]
  foreach iterm [$gate getITerms] {
    if { [$iterm isInputSignal] } {
      reconnect $gate [[$iterm getMTerm] getName] $warning_delayed
    }
  }
  set warning_delayed [new_net warning_delayed_[incr stage]]
  reconnect $gate Y $warning_delayed
}
if { $stage % 2 } {
  error "ECO_HOLD_STAGES must name an even number of inverting gates"
}

set register [spare $port_cluster sg13g2_dfrbpq_1]
lassign [$register getLocation] register_x register_y
reconnect $register D $warning_delayed
set warning [new_net warning]
reconnect $register Q $warning

# Register clock
# An ungated leaf of the core tree, reached from the clk_core net through buffers and delay cells alone, with at
# most seven sinks, whose registers' mean arrival is within ECO_CLOCK_BAND of the mean over the top's registers at
# every corner, for clk_a and clk_b, and whose driver is within ECO_CLOCK_REACH of the register. Of these, the leaf
# nearest ECO_CLOCK_LEAD ahead of the mean at slow: the input's hold is held to the mean arrival, and the port path
# from the pin is short. The constraints' own clock-arrival helper gives the arrivals and means.
source /opt/signoff/sdc.tcl
set arrivals [dict create]
set means [dict create]
foreach clock { clk_a clk_b } {
  lassign [::clock_arrival::measure $clock] name pins clock_means
  dict set means $clock $clock_means
  dict for {pin corners} $pins {
    dict set arrivals $clock [get_full_name $pin] $corners
  }
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock net above a chain of buffers and the tree's balancing delay cells
proc tree_root { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set band [expr { $::env(ECO_CLOCK_BAND) * 1e-9 }]
set leaf ""
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [llength [$net getBTerms]] } {
    continue
  }
  set driver [driver_of $net]
  if { $driver == "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    continue
  }
  set sinks [expr { [llength [$net getITerms]] - 1 }]
  if { $sinks > 7 } {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { [$iterm isInputSignal] && [dict exists $arrivals clk_a $name] && [dict exists $arrivals clk_b $name] } {
      lappend registers $name
    }
  }
  if { [llength $registers] == 0 || [[tree_root $net] getName] != $::env(CORE_CLOCK_NET) } {
    continue
  }
  set offset 0
  foreach clock { clk_a clk_b } {
    dict for {corner mean} [dict get $means $clock] {
      set sum 0
      foreach sink $registers {
        set sum [expr { $sum + [dict get $arrivals $clock $sink $corner] }]
      }
      set signed [expr { $sum / [llength $registers] - $mean }]
      set offset [expr { max($offset, abs($signed)) }]
      if { $clock == "clk_a" && $corner == "slow" } {
        set lead [expr { -$signed }]
      }
    }
  }
  set reach [distance $driver $register_x $register_y]
  if { $offset > $band || $reach > $::env(ECO_CLOCK_REACH) * $dbu } {
    continue
  }
  set miss [expr { abs($lead - $::env(ECO_CLOCK_LEAD) * 1e-9) }]
  if { $leaf == "" || $miss < $leaf_miss } {
    set leaf $net
    set leaf_miss $miss
    set leaf_reach $reach
    set leaf_offset $offset
    set leaf_lead $lead
    set leaf_sinks $sinks
  }
}
if { $leaf == "" } {
  error "no ungated core-tree leaf with at most seven sinks within $::env(ECO_CLOCK_BAND) ns of the mean and\
    $::env(ECO_CLOCK_REACH) um of the register"
}
puts $log "clock leaf [$leaf getName]: $leaf_sinks sinks, [format %.3f [expr { $leaf_lead * 1e9 }]] ns ahead of the mean\
  register arrival at slow, [format %.3f [expr { $leaf_offset * 1e9 }]] ns from it at worst, its driver\
  [microns $leaf_reach] um from the register"
reconnect $register CLK $leaf

# Register reset
# The synchronized core reset's buffer tree: the net nearest the register that has room for one more load
set reset_nets {}
set pending [list [$block findNet core_rst_n]]
if { [lindex $pending 0] == "NULL" } {
  error "no net core_rst_n"
}
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend reset_nets $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]] } {
      set output [[$iterm getInst] findITerm X]
      if { [$output getNet] != "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
}
set reset ""
foreach net $reset_nets {
  set loads [expr { [llength [$net getITerms]] - 1 }]
  if { $loads >= 8 } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set reach [distance [$iterm getInst] $register_x $register_y]
      if { $reset == "" || $reach < $reset_reach } {
        set reset $net
        set reset_reach $reach
      }
    }
  }
}
if { $reset == "" } {
  error "no core reset net with room for another load"
}
puts $log "reset net [$reset getName]: [expr { [llength [$reset getITerms]] - 1 }] loads, nearest [microns $reset_reach] um"
reconnect $register RESET_B $reset

# OR into the reject terms
# A fault net that also feeds a launch term is routed again along the strip if it loses a pin, and a long run to a
# far gate can then break the antenna ratio. So only the reject inputs of ECO_MUX_SCHEDULERS, whose fault net ends
# near a spare cluster, move to a spare mux2 there (A1 on its select gives S | A0). A reject input with a fault
# buffer of its own keeps its long wire, and the buffer's input takes the mux's output. Every other reject gate
# keeps its inputs, and a spare inverter and nor2 beside it take the warning into its output:
# NOR(NOT(nor3), warning) is the nor3 of the 1.1 reject term.
set mux_gates {}
set own_buffers {}
set far_gates {}
for { set c 0 } { $c < 4 } { incr c } {
  set fault_net [$reject_pin($c) getNet]
  set driver [driver_of $fault_net]
  if { $c in $::env(ECO_MUX_SCHEDULERS) } {
    lappend mux_gates $c
  } elseif { [llength [$fault_net getITerms]] == 2 && [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    lappend own_buffers $c
  } else {
    lappend far_gates $c
  }
}
puts $log "reject inputs to a spare mux: $mux_gates, on a fault buffer of their own: $own_buffers,\
  gates taking the warning at their output: $far_gates"
if { [llength $own_buffers] && [llength $mux_gates] == 0 } {
  error "a fault buffer of its own needs a spare mux beside other reject gates"
}

if { [llength $mux_gates] } {
  set x 0
  set y 0
  foreach c $mux_gates {
    lassign [$reject_gate($c) getLocation] gate_x gate_y
    set x [expr { $x + $gate_x / [llength $mux_gates] }]
    set y [expr { $y + $gate_y / [llength $mux_gates] }]
  }
  set mux [spare [nearest_cluster $x $y sg13g2_mux2_1] sg13g2_mux2_1]
  puts $log "reject mux [$mux getName] [place_of $mux]"
  set fault_net [$reject_pin([lindex $mux_gates 0]) getNet]
  reconnect $mux S $warning
  reconnect $mux A1 $warning
  reconnect $mux A0 $fault_net
  set hold [new_net reject_hold]
  reconnect $mux X $hold
  foreach c $mux_gates {
    reconnect $reject_gate($c) [[$reject_pin($c) getMTerm] getName] $hold
  }
  foreach c $own_buffers {
    set buffer [driver_of [$reject_pin($c) getNet]]
    puts $log "scheduler $c: fault buffer [$buffer getName] [place_of $buffer]"
    reconnect $buffer A $hold
  }
}

# Inverter and nor2 after the other reject gates, with the warning brought by a spare buf_4 from afar
foreach c $far_gates {
  lassign [$reject_gate($c) getLocation] gate_x gate_y
  set cluster [nearest_cluster $gate_x $gate_y sg13g2_nor2_2]
  set inverter [spare $cluster sg13g2_inv_2]
  set nor [spare $cluster sg13g2_nor2_2]
  puts $log "scheduler $c: inverter [$inverter getName] [place_of $inverter], nor2 [$nor getName] [place_of $nor]"
  if { [distance $nor $register_x $register_y] <= [expr { int($::env(ECO_NEAR) * $dbu) }] } {
    set select $warning
  } else {
    set driver [spare [nearest_cluster $register_x $register_y sg13g2_buf_4] sg13g2_buf_4]
    set select [new_net warning_$c]
    reconnect $driver A $warning
    reconnect $driver X $select
  }

  set output [[$reject_gate($c) findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set inverted [new_net reject_$c]
  reconnect $inverter A $output
  reconnect $inverter Y $inverted
  reconnect $nor A $inverted
  reconnect $nor B $select
  set accepted [new_net reject_n_$c]
  reconnect $nor Y $accepted
  foreach iterm $loads {
    reconnect [$iterm getInst] [[$iterm getMTerm] getName] $accepted
  }
}

# No touched net may be left without a load
dict for {name net} $touched {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    error "net $name has no load after the ECO"
  }
}

# Routing
# Each touched net loses its wires and is routed again; every other wire stays as released
foreach net [dict values $touched] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Antennas, checked ahead of fill
# A net that breaks the ratio loses its wires and is routed again, for at most ECO_ANTENNA_ROUNDS rounds, since a
# metal-only change can add no diode
set round 0
while { 1 } {
  set report $::env(REPORTS_DIR)/eco_antennas_$round.log
  set violations [check_antennas -report_file $report]
  utl::info FLW 991 "ECO antenna round $round: $violations nets break the antenna ratio."
  puts $log "antenna round $round: $violations violating nets"
  if { $violations == 0 || $round == $::env(ECO_ANTENNA_ROUNDS) } {
    break
  }
  set offenders {}
  foreach line [split [read [set file [open $report]]] \n] {
    if { [regexp {^Net: (\S+)} $line -> name] } {
      lappend offenders [$block findNet $name]
    }
  }
  close $file
  puts $log "  routed again: [lmap net $offenders { $net getName }]"
  global_route -start_incremental
  foreach net $offenders {
    dict set touched [$net getName] $net
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -verbose 1
  incr round
}
puts $log "nets routed again: [lsort [dict keys $touched]]"
close $log
file copy -force $report $::env(REPORTS_DIR)/eco_antennas.log
if { $violations } {
  error "$violations nets break the antenna ratio after the ECO route, see $report"
}
if { ![design_is_routed] } {
  error "unrouted nets after the ECO route"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
