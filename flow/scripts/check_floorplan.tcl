# Placed level against the floorplan and scan targets of the plan

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(UBM_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

proc edge_of { bterm } {
  set box [$bterm getBBox]
  if { [$box yMax] >= [$::die yMax] } {
    return north
  } elseif { [$box yMin] <= [$::die yMin] } {
    return south
  } elseif { [$box xMin] <= [$::die xMin] } {
    return west
  }
  return east
}

proc centre_x { object } {
  set box [$object getBBox]
  return [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}

# Targets
if { $::env(DESIGN_NAME) == "ubm_chan" } {
  set utilization_target 52.0
  set utilization_band 3.0
  set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  set grid_layers {Metal5 TopMetal1}
  set supply_pin_layer TopMetal1
  set chains {0 1 2 3}
} else {
  set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  set grid_layers {TopMetal2}
  set supply_pin_layer TopMetal2
  set chains {16 17 18 19}
}

# Routing layers in the settings
if { $::env(MAX_ROUTING_LAYER) != [lindex $signal_layers end] } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the plan allows [lindex $signal_layers end]"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [$bterm getSigType] in {POWER GROUND} } {
        if { $layer != $supply_pin_layer } {
          fail "supply pin [$bterm getName] on $layer"
        }
      } elseif { [lsearch -exact $signal_layers $layer] < 0 } {
        fail "pin [$bterm getName] on $layer"
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] } {
          lappend supply_layers [[$wire getTechLayer] getName]
        }
      }
    }
  }
}
foreach layer $grid_layers {
  if { [lsearch -exact $supply_layers $layer] < 0 } {
    fail "no supply straps on $layer"
  }
}

# Macros: orientation, keep-outs
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
    if { [$inst getOrient] != "R0" } {
      fail "[$inst getName] is [$inst getOrient], not R0"
    }
  }
}
lassign $::env(MACRO_HALO) halo_x halo_y
set halo_x [expr { round($halo_x * $dbu) }]
set halo_y [expr { round($halo_y * $dbu) }]
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if { [$box xMax] > [$keepout xMin] - $halo_x && [$box xMin] < [$keepout xMax] + $halo_x \
      && [$box yMax] > [$keepout yMin] - $halo_y && [$box yMin] < [$keepout yMax] + $halo_y } {
      incr intruders
      if { $intruders <= 5 } {
        puts "[$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
if { $intruders } {
  fail "$intruders cells inside macro keep-outs"
}

# Level floorplan
if { $::env(DESIGN_NAME) == "ubm_chan" } {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ni {CORE_SPACER CORE_WELLTAP} } {
      set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
    }
  }
  set utilization [expr { 100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]]) }]
  puts [format "utilization %.1f%% (target %.0f%%)" $utilization $utilization_target]
  if { abs($utilization - $utilization_target) > $utilization_band } {
    fail [format "utilization %.1f%% is off the %.0f%% target" $utilization $utilization_target]
  }

  set queue0 [[$block findInst u_queue0/u_macro] getBBox]
  set queue1 [[$block findInst u_queue1/u_macro] getBBox]
  set cfgram [[$block findInst u_cfgram/u_macro] getBBox]
  if { [$queue0 yMax] != [$core yMax] || [$cfgram yMax] != [$core yMax] } {
    fail "u_queue0 and u_cfgram are not on the north edge"
  }
  if { [$queue1 yMax] > [$queue0 yMin] || abs([$queue1 xMin] - [$queue0 xMin]) > 100 * $dbu } {
    fail "u_queue1 is not under u_queue0"
  }
  if { [um [expr { [$queue0 yMin] - [$queue1 yMax] }]] < 60.0 } {
    fail "pin channel under u_queue0 is [um [expr { [$queue0 yMin] - [$queue1 yMax] }]] um"
  }

  set die_centre [um [expr { ([$die xMin] + [$die xMax]) / 2 }]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set edge [edge_of $bterm]
    if { [string match scan_* $name] || $name == "test_mode" } {
      if { $edge != "north" } {
        fail "$name on the $edge edge"
      }
    } elseif { $edge != "south" } {
      fail "$name on the $edge edge"
    } elseif { $name in {clk_core clk_mac} && abs([centre_x $bterm] - $die_centre) > 25.0 } {
      fail "$name is [format %.0f [expr { [centre_x $bterm] - $die_centre }]] um off the centre"
    }
  }
} else {
  set partitions {}
  foreach index {0 1 2 3} {
    lappend partitions [$block findInst u_ch$index]
  }
  set previous "NULL"
  foreach partition $partitions {
    set box [$partition getBBox]
    if { [um [expr { [$die yMax] - [$box yMax] }]] > 30.5 } {
      fail "[$partition getName] is [um [expr { [$die yMax] - [$box yMax] }]] um from the north edge"
    }
    if { $previous != "NULL" } {
      set gap [um [expr { [$box xMin] - [[$previous getBBox] xMax] }]]
      if { $gap < 0 || $gap > 40.0 } {
        fail "[$previous getName] to [$partition getName] is $gap um"
      }
    }
    set previous $partition
  }
  set channel [expr { ([[[lindex $partitions 1] getBBox] xMax] + [[[lindex $partitions 2] getBBox] xMin]) / 2 }]
  set die_centre [um [expr { ([$die xMin] + [$die xMax]) / 2 }]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set edge [edge_of $bterm]
    set x [centre_x $bterm]
    if { [regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit < 16 } {
      set box [[lindex $partitions [expr { $bit / 4 }]] getBBox]
      if { $edge != "north" || $x < [um [$box xMin]] || $x > [um [$box xMax]] } {
        fail "$name is not above u_ch[expr { $bit / 4 }]"
      }
    } elseif { [string match mac_* $name] } {
      if { $edge != "north" || abs($x - [um $channel]) > 150.0 } {
        fail "$name is not at the top of the central channel"
      }
    } elseif { [string match scan_* $name] || $name == "test_mode" } {
      if { $edge != "north" } {
        fail "$name on the $edge edge"
      }
    } elseif { $edge != "south" || abs($x - $die_centre) > 200.0 } {
      fail "$name is not at the south centre"
    }
  }
}

# Scan chains, traced from each scan input through buffers to its scan output
set scan_masters {}
foreach pair $::env(SCAN_MAP) {
  lassign [split $pair =] plain scan
  lappend scan_masters $scan
}
set mac_tree [dict create]
foreach cell [all_registers -clock [get_clocks $::env(SCAN_MAC_CLOCK)] -cells] {
  dict set mac_tree [sta::sta_to_db_inst $cell] 1
}

# Loads and ports reachable from a net through buffers
proc buffered_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          set found [concat $found [buffered_loads [$output getNet]]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return [concat $found [$net getBTerms]]
}

# Next element of a chain: a scan flop's SCD, a lockup latch's D or a scan output
proc scan_loads { net } {
  set found {}
  foreach load [buffered_loads $net] {
    if { [string match *dbBTerm* $load] } {
      if { [string match $::env(SCAN_OUT)* [$load getName]] } {
        lappend found $load
      }
      continue
    }
    set master [[[$load getInst] getMaster] getName]
    set pin [[$load getMTerm] getName]
    if { ($pin == "SCD" && [lsearch -exact $::scan_masters $master] >= 0) \
      || ($pin == "D" && $master == $::env(SCAN_LOCKUP)) } {
      lappend found [$load getInst]
    }
  }
  return $found
}

# The partitions' chains pass straight between their pins and the top's
if { $::env(DESIGN_NAME) == "ubm_top" } {
  foreach index {0 1 2 3} {
    set partition [$block findInst u_ch$index]
    for { set bit 0 } { $bit < 4 } { incr bit } {
      set port [expr { 4 * $index + $bit }]
      set scan_in [[$block findBTerm "$::env(SCAN_IN)\[$port\]"] getNet]
      if { [lsearch -exact [buffered_loads $scan_in] [$partition findITerm "scan_in\[$bit\]"]] < 0 } {
        fail "$::env(SCAN_IN)\[$port\] does not reach u_ch$index/scan_in\[$bit\]"
      }
      set scan_out [[$partition findITerm "scan_out\[$bit\]"] getNet]
      if { [lsearch -exact [buffered_loads $scan_out] [$block findBTerm "$::env(SCAN_OUT)\[$port\]"]] < 0 } {
        fail "u_ch$index/scan_out\[$bit\] does not reach $::env(SCAN_OUT)\[$port\]"
      }
    }
  }
}

# Scan enable on every scan flop and every clock gate's test enable
set scan_enabled [dict create]
foreach load [buffered_loads [[$block findBTerm $::env(SCAN_ENABLE)] getNet]] {
  if { ![string match *dbBTerm* $load] } {
    dict set scan_enabled [$load getInst] [[$load getMTerm] getName]
  }
}
set missing_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ([lsearch -exact $scan_masters $master] >= 0 || $master == "sg13g2_slgcp_1") \
    && (![dict exists $scan_enabled $inst] || [dict get $scan_enabled $inst] != "SCE") } {
    incr missing_enable
  }
}
if { $missing_enable } {
  fail "$missing_enable scan flops or clock gates without $::env(SCAN_ENABLE) on SCE"
}

set on_chain [dict create]
foreach chain $chains {
  set net [[$block findBTerm "$::env(SCAN_IN)\[$chain\]"] getNet]
  set length 0
  set last "NULL"
  set last_flop "NULL"
  while { 1 } {
    set next [scan_loads $net]
    if { [llength $next] != 1 } {
      fail "chain $chain forks or breaks after [expr { $last == "NULL" ? "its input" : [$last getName] }]"
      break
    }
    set next [lindex $next 0]
    if { [string match *dbBTerm* $next] } {
      if { [$next getName] != "$::env(SCAN_OUT)\[$chain\]" } {
        fail "chain $chain ends on [$next getName]"
      }
      if { $last_flop != "NULL" && [string match $::env(SCAN_FIRST_STAGE) [$last_flop getName]] } {
        fail "chain $chain ends on the synchronizer stage [$last_flop getName]"
      }
      break
    }
    if { [dict exists $on_chain $next] } {
      fail "chain $chain loops at [$next getName]"
      break
    }
    dict set on_chain $next $chain
    if { [[$next getMaster] getName] == $::env(SCAN_LOCKUP) } {
      if { $last_flop == "NULL" || [[$next findITerm GATE_N] getNet] != [[$last_flop findITerm CLK] getNet] } {
        fail "lockup [$next getName] is not clocked by the flop ahead of it"
      }
      set net [[$next findITerm Q] getNet]
      set last $next
      continue
    }
    if { $last_flop != "NULL" && [dict exists $mac_tree $last_flop] != [dict exists $mac_tree $next] \
      && [[$last getMaster] getName] != $::env(SCAN_LOCKUP) } {
      fail "chain $chain changes clock tree at [$next getName] without a lockup latch"
    }
    incr length
    set last $next
    set last_flop $next
    set net [[$next findITerm Q] getNet]
  }
  puts "chain $chain: $length flops"
}
set unchained 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [lsearch -exact $scan_masters $master] >= 0 && ![dict exists $on_chain $inst] } {
    incr unchained
  }
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern [$inst getName]] && ([lsearch -exact $scan_masters $master] >= 0 \
      || [dict exists $on_chain $inst]) } {
      fail "[$inst getName] must stay off the chains"
    }
  }
}
if { $unchained } {
  fail "$unchained scan flops on no chain"
}

if { [llength $failures] } {
  utl::error FLW 960 "[llength $failures] floorplan and scan checks failed."
}
puts "Floorplan and scan checks passed: [llength $chains] chains of [dict size $on_chain] cells."
