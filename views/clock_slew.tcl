# Slew of the constraints' driving cell at each clock port, on the routed net at one corner

source [file dirname [info script]]/load.tcl
read_corner $::env(VIEW_CORNER) $::env(VIEW_DESIGN)
read_db $::env(VIEW_DB)
read_sdc $::env(MODE_SDC)
read_spef $::env(VIEW_SPEF)

# The early and late slews must agree, since set_input_transition gets one value for each edge
set file [open $::env(SLEWS) w]
foreach name [clock_port_names] {
  set port [get_ports $name]
  set slews {}
  foreach rf {rise fall} {
    set late [get_property $port slew_max_$rf]
    set early [get_property $port slew_min_$rf]
    if { abs($late - $early) > 1e-4 } {
      error "$name: $rf slew $early ns early, $late ns late"
    }
    lappend slews [format %.4f $late]
  }
  puts $file "$name [join $slews]"
}
close $file
