# Libraries of one corner, and the constraints as the views read them

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Corner names and conditions as in the flow's settings. The SRAMs' fast view is characterized at -55 C.
# The top takes the partition's views that the flow wrote and the top was built with.
proc read_corner {corner design} {
  set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
  set macros [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  read_liberty $::kit/lib/sg13g2_stdcell_$cells.lib
  foreach sram $::srams {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$macros.lib
  }
  if { $design eq "ubm_top" } {
    read_liberty $::env(ABSTRACT)/ubm_chan_$corner.lib
  }
}

proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return [lsort -unique $names]
}

# Clock ports as the views see them
# The chip drives our clock ports from its own tree, so the views take their clock arcs from the port pins. OpenSTA
# can't take a driving cell off a port, and a driving cell overrides set_input_transition, so the constraints' driving
# cell is kept off the clock ports while they are read: set_driving_cell sets each port through set_drive_cell_cmd,
# which skips them here. Each clock port gets instead the slew, rise and fall, that the cell gives it on the routed
# net (clock_slew.tcl).
proc read_view_sdc {sdc slews} {
  set file [open $slews]
  set slewed {}
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name rise fall
    set_input_transition -rise $rise [get_ports $name]
    set_input_transition -fall $fall [get_ports $name]
    lappend slewed $name
  }
  close $file

  rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_everywhere
  proc ::sta::set_drive_cell_cmd {library cell port args} {
    if { [get_full_name $port] ni [::clock_port_names] } {
      set_drive_cell_everywhere $library $cell $port {*}$args
    }
  }
  read_sdc $sdc
  rename ::sta::set_drive_cell_cmd {}
  rename ::sta::set_drive_cell_everywhere ::sta::set_drive_cell_cmd

  if { [lsort $slewed] ne [clock_port_names] } {
    error "$slews gives slews at [lsort $slewed], the clock ports of $sdc are [clock_port_names]"
  }
}
