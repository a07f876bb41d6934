# Hold ECO on the routed top, at the fast corner alone
# Written for run top-26, whose sign-off found mac_data[25] to u_parser/word[25] 0.039 ns short of hold at fast;
# the route stage now repairs hold on its own wires (flow/scripts/post_route.tcl), and this stage stays outside the
# build. It ran once, as top-27, and its database failed sign-off's Min_Area rules because its last extraction,
# after routing, takes the router's patch shapes off the wires. This stage reads the routed database with the fast Liberty only (CORNERS=fast),
# times it against the flow's constraints on its own extraction, adds delay cells where hold is short of the margin,
# and routes the block again from its guides. It writes 6_1_fill.odb, which the flow's fill step copies
# unchanged from 5_route.odb on this kit, so the final report and the GDS follow from it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

# Constraints of the flow, with the built tree
set ::clock_tree_built 1
read_sdc $::env(UBM_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] global_route.tcl]

# Extraction at this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_1_hold_eco.spef
write_spef $spef
read_spef $spef
report_worst_slack -min -digits 3

# Where every cell stands, to find what the repair changed
set before [dict create]
foreach inst [$block getInsts] {
  if { ![string match FILLER* [$inst getName]] } {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# Hold repair and legal places, with the filler out until routing and antennas are done
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match FILLER* $name] } {
    continue
  }
  if { ![dict exists $before $name] } {
    incr added
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { ![dict exists $before $name] || [dict get $before $name] != $now } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
}
utl::info FLW 990 "Hold ECO: $added cells added, [dict size $touched] nets with a changed pin."
global_route -end_incremental
global_connect

# Every wire is routed again from the updated guides. Kept wires stop the router at the partitions' pins, where the
# route stage left short diagonal jogs (DRT-1010, run top-26), as the route stage's own repair round found.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_hold_eco_drc.rpt -verbose 1
for { set round 0 } { $round < $::env(HOLD_ECO_ANTENNA_ROUNDS) && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_1_hold_eco_drc.rpt -verbose 1
}
if { ![design_is_routed] } {
  utl::error FLW 991 "Hold ECO: nets left unrouted."
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Slack after the ECO on a new extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 992 "Hold ECO: 6_1_fill.odb written."
