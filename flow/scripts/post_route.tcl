# Repair against extracted parasitics, after detailed routing
# The top's long wires come out slower and past the slew and capacitance limits once routed and extracted (runs
# top-9 and top-10), so the last repairs work from the routed wires: extract, repair, then route again what they
# touched. Rounds of this kind did not converge (run top-12: a third found as many misses as the second), since each
# round's rerouting and antenna diodes load other long nets; with the estimate set from extraction and the long
# nets buffered at placement, one bounded round remains.

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

for { set repair_round 1 } { $repair_round <= $::env(POST_ROUTE_ROUNDS) } { incr repair_round } {
  # Extracted parasitics at every corner. Sign-off raises the slow corner's capacitance by 12%, which the repair
  # margins cover.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
  write_spef $spef
  read_spef $spef

  # Where every cell stands, to find what the repair changed
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Sign-off's slow corner reads 12% more capacitance than this extraction, so the round keeps 15% in hand rather
  # than the 30% that the estimates before routing need
  global_route -start_incremental
  repair_design -slew_margin $::env(POST_ROUTE_MARGIN) -cap_margin $::env(POST_ROUTE_MARGIN)
  repair_timing_helper
  detailed_placement
  check_placement -verbose

  # Wires of every net on a new, resized or moved cell are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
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
  utl::info FLW 980 "Post-route repair round $repair_round touched [dict size $touched] nets."
  global_route -end_incremental
  global_connect

  # Every wire is routed again from the updated guides: an incremental detailed route of the touched nets stalled
  # in its guides-tiles iteration for over 50 minutes with 30 to 51 violations left (runs top-14 and top-15),
  # while a full detailed route of this block takes about ten
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$::all_args

  # Antennas on the rerouted nets, in as many rounds as the flow allows after routing
  for { set round 0 } { $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route {*}$::all_args
  }
}
