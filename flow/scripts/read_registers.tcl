# Read registers of every macro right under the data pin that feeds them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { int([lindex $::env(MACRO_HALO) 1] * $dbu) }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The load enable puts a gate or two ahead of each register: they come along,
# one row further down for each level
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
set moved 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set y [expr { [[$macro getBBox] yMin] - $halo - $row_height }]
  foreach pin [$macro getITerms] {
    if { [$pin isOutputSignal] && [$pin getNet] != "NULL" } {
      set x [expr { ([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2 }]
      incr moved [pull_under_pin [$pin getNet] $x $y 2]
    }
  }
}
utl::info FLW 930 "Moved $moved cells under their macro pins."
