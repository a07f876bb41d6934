# Top clock trunks, before the tree builder
# Each tree's root drives a buffered H-tree along the strip to four taps, one under each partition's clock pin.
# A tap feeds the partition's pin through a buffer of its own and, through another, the top's sinks in that
# quarter of the strip. The builder then buffers only the quarter nets: the trunk nets carry no sink, and each
# partition net only one, so it leaves them alone.

# Hooks are sourced inside a procedure, so the values the procedures below share are global
global block dbu trunk_master spacing core_area rows site_width
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set spacing [expr { $::env(CLOCK_TRUNK_SPACING) * $dbu }]
set core_area [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]

# Snapped to the site grid and a row inside the core; the tree builder's legalization finishes the job
proc place_on_row { inst x y } {
  global core_area rows site_width
  set x [expr { max([$core_area xMin], min([$core_area xMax] - 20 * $site_width, $x)) }]
  set x [expr { [$core_area xMin] + int(($x - [$core_area xMin]) / $site_width) * $site_width }]
  set best [lindex $rows 0]
  foreach row $rows {
    if { abs([lindex [$row getOrigin] 1] - $y) < abs([lindex [$best getOrigin] 1] - $y) } {
      set best $row
    }
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $x [lindex [$best getOrigin] 1]
  $inst setPlacementStatus PLACED
}

proc clock_buffer { name master input x y } {
  global block
  set inst [odb::dbInst_create $block $master $name]
  # A net named as its driver would read in SPEF as that cell's pins
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $output
    }
  }
  place_on_row $inst $x $y
  return $output
}

# A straight run of buffers from one point to another, at most the spacing apart
proc buffered_run { prefix input x0 y0 x1 y1 } {
  global spacing trunk_master
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { max(1, int(ceil(double($length) / $spacing))) }]
  set net $input
  for { set step 1 } { $step <= $count } { incr step } {
    set x [expr { $x0 + ($x1 - $x0) * $step / $count }]
    set y [expr { $y0 + ($y1 - $y0) * $step / $count }]
    set net [clock_buffer "${prefix}_$step" $trunk_master $net $x $y]
  }
  return $net
}

proc build_trunk { tree root_name partition_pin trunk_y } {
  global block dbu trunk_master
  set root_net [$block findNet $root_name]
  if { $root_net == "NULL" } {
    utl::error FLW 963 "No clock net $root_name."
  }
  set driver [$root_net getFirstOutput]
  if { $driver == "NULL" } {
    utl::error FLW 960 "Clock net [$root_net getName] has no driver."
  }

  # Partition pins give the taps
  set taps {}
  for { set index 0 } { $index < 4 } { incr index } {
    set pin [[$block findInst u_ch$index] findITerm $partition_pin]
    if { [$pin getNet] != $root_net } {
      utl::error FLW 961 "u_ch$index/$partition_pin is not on [$root_net getName]."
    }
    lappend taps [list $pin {*}[lrange [$pin getAvgXY] 1 2]]
  }
  set tap_x [lmap tap $taps { lindex $tap 1 }]

  # Every other load of the root goes to the quarter nearest it, apart from the AFE output registers
  set loads {}
  set afe_loads {}
  foreach iterm [$root_net getITerms] {
    if { $iterm != $driver && ![string match u_ch* [[$iterm getInst] getName]] } {
      if { $tree == "core" && [[$iterm getInst] getName] in $::afe_registers } {
        lappend afe_loads $iterm
      } else {
        lappend loads $iterm
      }
    }
    if { $iterm != $driver } {
      $iterm disconnect
    }
  }

  # Root to the middle, then an H across the four taps
  lassign [$driver getAvgXY] found root_x root_y
  set middle [expr { ([lindex $tap_x 0] + [lindex $tap_x 3]) / 2 }]
  set left [expr { ([lindex $tap_x 0] + [lindex $tap_x 1]) / 2 }]
  set right [expr { ([lindex $tap_x 2] + [lindex $tap_x 3]) / 2 }]
  set start [clock_buffer "clk_${tree}_root_0" $trunk_master $root_net $root_x $root_y]
  set centre [buffered_run "clk_${tree}_root" $start $root_x $root_y $middle $trunk_y]
  # The AFE output registers hang on a branch of their own from the centre, which the balance step sets apart
  if { [llength $afe_loads] } {
    lassign [[[lindex $afe_loads 0] getInst] getLocation] afe_x afe_y
    set afe_net [clock_buffer "clk_${tree}_afe" $trunk_master $centre $afe_x $afe_y]
    foreach iterm $afe_loads {
      $iterm connect $afe_net
    }
  }
  set half(0) [buffered_run "clk_${tree}_west" $centre $middle $trunk_y $left $trunk_y]
  set half(1) [buffered_run "clk_${tree}_east" $centre $middle $trunk_y $right $trunk_y]
  set half_x(0) $left
  set half_x(1) $right

  set quarter_nets {}
  for { set index 0 } { $index < 4 } { incr index } {
    lassign [lindex $taps $index] pin x y
    set side [expr { $index / 2 }]
    set tap [buffered_run "clk_${tree}_tap$index" $half($side) $half_x($side) $trunk_y $x $trunk_y]

    # The partition's own branch, up to its pin
    set partition_net [clock_buffer "clk_${tree}_partition$index" $trunk_master $tap $x [expr { $y - 8 * $dbu }]]
    $pin connect $partition_net

    # The quarter's own registers, and apart from them its clock gates, on nets for the tree builder. The gates
    # get a branch of their own so that the balance step can set the gated registers apart from the others.
    lappend quarter_nets [clock_buffer "clk_${tree}_quarter$index" $trunk_master $tap $x $trunk_y]
    set gate_taps($index) $tap
  }

  set bounds [list $left $middle $right]
  foreach iterm $loads {
    set x [lindex [$iterm getAvgXY] 1]
    set index 0
    foreach bound $bounds {
      if { $x > $bound } {
        incr index
      }
    }
    if { [[[$iterm getInst] getMaster] getName] in $::env(CLOCK_GATE_CELLS) } {
      if { ![info exists gate_nets($index)] } {
        lassign [lindex $taps $index] pin x y
        set gate_nets($index) [clock_buffer "clk_${tree}_gates$index" $trunk_master $gate_taps($index) $x $trunk_y]
      }
      $iterm connect $gate_nets($index)
    } else {
      $iterm connect [lindex $quarter_nets $index]
    }
  }
  utl::info FLW 962 "Clock trunk $tree: [llength $loads] sinks in four quarters, taps at [join $tap_x {, }] dbu."
}

# AFE output registers: back from each afe_* output port through its buffers
set ::afe_registers {}
foreach bterm [$block getBTerms] {
  if { ![string match afe_* [$bterm getName]] || [$bterm getIoType] != "OUTPUT" } {
    continue
  }
  set net [$bterm getNet]
  while { $net != "NULL" } {
    set source ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set source [$iterm getInst]
      }
    }
    if { $source == "" } {
      break
    }
    if { [[$source getMaster] isSequential] } {
      lappend ::afe_registers [$source getName]
      break
    }
    set input [$source findITerm A]
    set net [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
  }
}
utl::info FLW 965 "[llength $::afe_registers] AFE output registers."

set strip_y [expr { ([$core_area yMin] + [[[$block findInst u_ch0] getBBox] yMin]) / 2 }]
build_trunk core $::env(CORE_CLOCK_NET) clk_core [expr { $strip_y - 4 * $dbu }]
build_trunk mac $::env(MAC_CLOCK_NET) clk_mac [expr { $strip_y + 4 * $dbu }]

# The tree builder gets the quarter nets and the gated nets below them, and nothing above: given the whole clock,
# it buffers every trunk net that drives two buffers, and delays the clock muxes' own flops to the trees' latency.
set tree_nets {}
foreach net [$block getNets] {
  if { [string match clk_*_quarter*_clock [$net getName]] || [string match clk_*_gates*_clock [$net getName]] \
    || [string match clk_*_afe_clock [$net getName]] } {
    lappend tree_nets [$net getName]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(CLOCK_GATE_CELLS) } {
    set output [[$inst getFirstOutput] getNet]
    if { $output != "NULL" } {
      lappend tree_nets [$output getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
utl::info FLW 964 "Tree builder on [llength $tree_nets] nets."
