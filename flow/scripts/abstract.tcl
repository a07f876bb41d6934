# Views of the partition for one corner: Liberty, and the LEF
# From the routed partition (ABSTRACT_SOURCE = 6_final) the views carry its extracted delays and its tree's
# insertion (the clock pins' clock-tree-path arcs), which the top's tree balances against.

source $::env(SCRIPTS_DIR)/load.tcl
# The flow's constraints, less the scan-shift clock. Before the tree (3_place) the clocks stay ideal, since an
# unbuffered clock net would give the clock pins a clock-tree path of tens of nanoseconds.
set routed [expr { $::env(ABSTRACT_SOURCE) == "6_final" }]
set ::clock_tree_built $routed
set ::ubm_view 1
set up [string repeat ../ [expr { [llength [file split $::env(RESULTS_DIR)]] - 1 }]]
load_design $::env(ABSTRACT_SOURCE).odb $up[string range $::env(UBM_SDC) 1 end]
if { $routed } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# The top drives the clock ports from its own tree: the SDC gives them no driving cell in a view, and an ideal edge
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_input_transition 0 [get_ports [get_full_name $source]]
  }
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

# Without a tree the clock-tree-path arcs only measure the unbuffered clock net, so a placed view drops them
if { !$routed } {
  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set group {}
  foreach line $lines {
    if { [llength $group] || [regexp {^\s*timing\(\) \{} $line] } {
      lappend group $line
      set depth [expr { [regexp -all {\{} [join $group]] - [regexp -all {\}} [join $group]] }]
      if { $depth == 0 } {
        if { ![regexp {clock_tree_path} [join $group]] } {
          lappend kept {*}$group
        }
        set group {}
      }
    } else {
      lappend kept $line
    }
  }
  set file [open $view w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
# The registers' mean insertion of each clock, which the top's balance step takes instead of the midpoint of the
# clock-tree-path arcs: in run top-13 that midpoint put the core registers 0.2 ns later than they were
if { $routed } {
  set file [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.insertion w]
  foreach clock [all_clocks] {
    puts $file "[get_name $clock] [format %.4f [mean_clock_arrival $clock]]"
  }
  close $file
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
