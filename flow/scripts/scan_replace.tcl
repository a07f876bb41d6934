# Scan flops in place of plain ones, ahead of the grid

set block [ord::get_db_block]

set scan_twin [dict create]
foreach pair $::env(SCAN_MAP) {
  lassign [split $pair =] plain scan
  dict set scan_twin $plain [[ord::get_db] findMaster $scan]
}

set scan_enable [$block findBTerm $::env(SCAN_ENABLE)]
set scan_enable_net [$scan_enable getNet]
if { $scan_enable_net == "NULL" } {
  set scan_enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $scan_enable connect $scan_enable_net
}

# The swap keeps the instance name and every connection, and adds SCE
proc replace_with_scan_flop { block inst scan_master scan_enable_net } {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
}

set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twin $master_name] } {
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern [$inst getName]] } {
      set excluded 1
    }
  }
  if { $excluded } {
    incr kept
    continue
  }
  replace_with_scan_flop $block $inst [dict get $scan_twin $master_name] $scan_enable_net
  incr replaced
}
utl::info FLW 910 "Replaced $replaced flops by scan flops, kept $kept off the chains."
