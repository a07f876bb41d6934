# Views of the placed partition for one corner: Liberty, and the LEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_SOURCE).odb $::env(ABSTRACT_SOURCE).sdc
estimate_parasitics -placement

# The top drives the clock ports from its own tree, so no driving cell belongs in the arcs
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_input_transition 0 [get_ports [get_full_name $source]]
  }
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
