# Spare gates and flops for metal-only changes, spread over the cell area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tie_low_master [[ord::get_db] findMaster [lindex $::env(TIE_LOW_CELL) 0]]
set tie_low_pin [lindex $::env(TIE_LOW_CELL) 1]
set halo [expr { int([lindex $::env(MACRO_HALO) 1] * $dbu) }]

set untouchable {}
set columns [expr { $::env(SPARE_CLUSTERS) / 2 }]
set created 0
for { set cluster 0 } { $cluster < $::env(SPARE_CLUSTERS) } { incr cluster } {
  set x [expr { [$core xMin] + int(($cluster % $columns + 0.5) * [$core dx] / $columns) }]
  set y [expr { [$core yMin] + int(($cluster / $columns + 0.5) * [$core dy] / 2) }]

  # A point on a macro moves south of it
  foreach macro [$block getInsts] {
    set box [$macro getBBox]
    if { [[$macro getMaster] isBlock] && $x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo \
      && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo } {
      set y [expr { [$box yMin] - 2 * $halo }]
    }
  }

  set tie [odb::dbInst_create $block $tie_low_master "spare_${cluster}_tie"]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block "spare_${cluster}_low"]
  [$tie findITerm $tie_low_pin] connect $tie_net
  lappend untouchable $tie

  set index 0
  foreach master_name $::env(SPARE_CELLS) {
    set spare [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "spare_${cluster}_$index"]
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    foreach iterm [$spare getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }
    # Flops stay free, since the tree builder stops on a dont_touch register
    if { ![[$spare getMaster] isSequential] } {
      lappend untouchable $spare
    }
    incr index
    incr created
  }
}
# Supplies first: global_connect skips dont_touch cells
global_connect
foreach spare $untouchable {
  $spare setDoNotTouch 1
}
utl::info FLW 940 "Placed $created spare cells in $::env(SPARE_CLUSTERS) clusters."
