# Liberty model of a routed level for one mode and one corner

source [file dirname [info script]]/load.tcl
read_corner $::env(VIEW_CORNER) $::env(VIEW_DESIGN)
read_db $::env(VIEW_DB)

# The mode's constraints with the tree built, and the clock ports at their slew without the driving cell.
# VIEW_CLOCK_DRIVER keeps the constraints' driving cell on the clock ports, as the models of releases 1.0 and 1.1
# had it, so that check-views can be seen to reject them.
set ::clock_tree_built 1
set ::ubm_view 1
if { $::env(VIEW_CLOCK_DRIVER) } {
  read_sdc $::env(MODE_SDC)
} else {
  read_view_sdc $::env(MODE_SDC) $::env(SLEWS)
}

# The parasitics come after the constraints. OpenSTA keeps each net's reduced parasitics with the port load
# of the first timing update (the SDC's reference registers make one, at 20 fF), and write_timing_model, which
# sets that load aside, would then count it twice in the output tables: 56 ps at afe_gain[0] at slow.
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEWS)/$::env(VIEW_LIBRARY).lib
