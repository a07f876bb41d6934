# Read registers of every macro right under the data pin that feeds them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { int([lindex $::env(MACRO_HALO) 1] * $dbu) }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The load enable puts a gate or two ahead of each register: they come along,
# one row further down for each level. Timing-driven global placement can leave
# a buffer among them (u_queue0/rd_data[14] of release 1.3 stayed 230 um away
# behind one, run chan-14), so a partition's pull reaches four cells deep
# (READ_REGISTER_DEPTH 3); the top keeps two.
proc pull_under_pin { net x y depth } {
  set moved 0
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set cell [$load getInst]
    if { [[$cell getMaster] isBlock] } {
      continue
    }
    $cell setLocation $x $y
    incr moved
    if { [[$cell getMaster] isSequential] || $depth == 0 } {
      continue
    }
    foreach output [$cell getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        incr moved [pull_under_pin [$output getNet] $x [expr { $y - $::row_step }] [expr { $depth - 1 }]]
      }
    }
  }
  return $moved
}

set ::row_step $row_height
set depth 2
if { [info exists ::env(READ_REGISTER_DEPTH)] } {
  set depth $::env(READ_REGISTER_DEPTH)
}
set moved 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set y [expr { [[$macro getBBox] yMin] - $halo - $row_height }]
  foreach pin [$macro getITerms] {
    if { [$pin isOutputSignal] && [$pin getNet] != "NULL" } {
      set x [expr { ([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2 }]
      incr moved [pull_under_pin [$pin getNet] $x $y $depth]
    }
  }
}
utl::info FLW 930 "Moved $moved cells under their macro pins."
