# Placed partition against the CI rules: every endpoint constrained, every
# constraint matching, macros legal, every supply connected, placement legal
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
utl::teeStringBegin
read_sdc $::env(UBM_SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\]} $sdc_log]
if { $sdc_warnings > 0 } {
  lappend failures "the constraints raised $sdc_warnings warnings"
}

# Unconstrained endpoints, spares aside
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
set unconstrained 0
foreach line [split $setup_log "\n"] {
  if { [regexp {^\s+(\S+)$} $line -> endpoint] && ![string match spare_* $endpoint] } {
    puts "unconstrained: $endpoint"
    incr unconstrained
  }
}
if { $unconstrained > 0 } {
  lappend failures "$unconstrained unconstrained endpoints"
}

# Macros: placed, inside the core, on the manufacturing grid, apart
set grid [[ord::get_db] getTech]
set grid [expr { [$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1 }]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if { [$macro getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "[$macro getName] is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
    || [$box yMax] > [$core yMax] } {
    lappend failures "[$macro getName] leaves the core"
  }
  if { $x % $grid || $y % $grid } {
    lappend failures "[$macro getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "[$macro getName] overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin on a net of its kind, and each supply net's shapes joined
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type in {POWER GROUND} && ([$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != $type) } {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if { $open_pins > 0 } {
  lappend failures "$open_pins supply pins unconnected"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] } message] } {
      lappend failures "[$net getName]: $message"
    }
  }
}

# Legal placement
if { [catch { check_placement -verbose } message] } {
  lappend failures "check_placement: $message"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  utl::error FLW 950 "[llength $failures] placement checks failed."
}
puts "Placement checks passed: constraints, endpoints, [llength $macros] macros, supplies, legality."
