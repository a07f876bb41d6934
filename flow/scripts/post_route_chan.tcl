# Setup repair against extracted parasitics, after detailed routing
# With the mended RTL one queue read register landed 230 um from its macro pin, and sign-off's maximum RC left that
# path 0.16 ns short (run chan-13). This round repairs setup alone against the route's own extraction, with a
# margin for sign-off's 12% more capacitance, and routes again only the nets that it touched. The spare clusters'
# tie nets are routed again with them, since one came out in two pieces for the extractor (spare_0_low, chan-13).

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
write_spef $spef
read_spef $spef

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
set repair_args [list -setup -setup_margin $::env(POST_ROUTE_SETUP_MARGIN) -repair_tns 100 -verbose]
if { [info exists ::env(MATCH_CELL_FOOTPRINT)] && $::env(MATCH_CELL_FOOTPRINT) } {
  lappend repair_args -match_cell_footprint
}
repair_timing {*}$repair_args
detailed_placement
check_placement -verbose

# Nets on a new, resized or moved cell, and the nets of the spare clusters
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { ![dict exists $before $name] || [dict get $before $name] != $now || [string match spare_* $name] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
}
utl::info FLW 981 "Post-route setup repair touched [dict size $touched] nets."
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect
detailed_route {*}$::all_args

for { set round 0 } { $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$::all_args
}
