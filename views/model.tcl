# Liberty model of the routed top for one mode and one corner

source [file dirname [info script]]/load.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
read_corner $corner
read_db $::env(TOP_RESULTS)/6_final.odb

# As for the partition's views: the mode's constraints with the tree built. The clock ports keep the SDC's
# driving cell, since OpenSTA puts a driving cell ahead of any input transition.
set ::clock_tree_built 1
set ::ubm_view 1
read_sdc $::env(MODE_SDC)

# The parasitics come after the constraints. OpenSTA keeps each net's reduced parasitics with the port load
# of the first timing update (the SDC's reference registers make one, at 20 fF), and write_timing_model, which
# sets that load aside, would then count it twice in the output tables: 56 ps at afe_gain[0] at slow.
read_spef $::env(VIEWS)/ubm_top_$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ubm_top_${mode}_$corner $::env(VIEWS)/ubm_top_${mode}_$corner.lib
