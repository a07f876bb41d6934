# ubm_top linked with the partition's netlist under u_ch0 to u_ch3, with
# parasitics and one mode's constraints

foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(CHAN_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes ubm_top

set boundary {}
foreach index {0 1 2 3} {
  set partition [get_cells u_ch$index]
  if { [get_property $partition ref_name] != "ubm_chan" || ![llength [get_cells u_ch$index/*]] } {
    error "u_ch$index is not linked to the partition's netlist"
  }
  set boundary [concat $boundary [get_pins u_ch$index/*]]
}

# Parasitics, the partition's once per instance
read_spef $::env(TOP_SPEF)
foreach index {0 1 2 3} {
  read_spef -path u_ch$index $::env(CHAN_SPEF)
}

# Constraints. The port budgets in the SDC follow the tree only once it is marked built.
if { $::env(PROPAGATED) } {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if { $::env(PROPAGATED) } {
  set_propagated_clock [all_clocks]
}
