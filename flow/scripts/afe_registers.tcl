# AFE registers at their pins, after global placement
# The AFE budgets leave about 2 ns at slow from the register's clock to the pin, and 0.35 ns of hold at fast, so the
# window is met only with a short wire: each output register and the buffers between it and its port, and each
# register that an input port's buffer loads, move right inside the die edge under their pin. Detailed placement
# then legalizes them beside it.

# Hooks are sourced inside a procedure, so the values the procedures below share are global
global core row_height
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0

proc afe_pin_point { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The row nearest the pin inside the core, a few rows in for each level away from the port
proc afe_place { inst x y depth } {
  global core row_height
  set y [expr { max([$core yMin], min([$core yMax] - $row_height, $y)) }]
  set y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height + $depth) * $row_height }]
  set x [expr { max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x)) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match afe_* $name] } {
    continue
  }
  lassign [afe_pin_point $bterm] x y
  set net [$bterm getNet]
  if { [$bterm getIoType] == "OUTPUT" } {
    # Back from the port through buffers to the register
    set depth 0
    while { $net != "NULL" } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" } {
        break
      }
      afe_place $driver $x $y $depth
      incr moved
      incr depth
      if { [[$driver getMaster] isSequential] } {
        break
      }
      set input [$driver findITerm A]
      if { $input == "NULL" } {
        utl::warn FLW 991 "AFE output $name is driven by [$driver getName], neither a buffer nor a register."
        break
      }
      set net [$input getNet]
    }
  } else {
    # Forward from the port through its buffer to the registers it loads
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      afe_place $buffer $x $y 0
      incr moved
      set output [$buffer getFirstOutput]
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if { [$load isInputSignal] && [[[$load getInst] getMaster] isSequential] } {
          afe_place [$load getInst] $x $y 1
          incr moved
        }
      }
    }
  }
}
utl::info FLW 990 "Moved $moved AFE port buffers and registers under their pins."
