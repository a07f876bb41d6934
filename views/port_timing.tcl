# Port timing of a routed level in one mode and corner, in the terms of its Liberty model

source [file dirname [info script]]/load.tcl
read_corner $::env(VIEW_CORNER) $::env(VIEW_DESIGN)
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The models' setting, with the mode's port loads kept
set ::clock_tree_built 1
set ::ubm_view 1
read_view_sdc $::env(MODE_SDC) $::env(SLEWS)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# write_timing_model sets the derates aside, so the chip's own derates apply to the model once
unset_timing_derate

# The model's arcs hang on the clocks' ports
set ns 1e9
set clock_ports {}
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}
set out [open $::env(PORT_TIMING) w]

# Latest and earliest arrival at each capture edge, less the port's own arrival, as margins. With launch, only
# paths that start with an arrival of that clock count.
proc input_margins {port {launch ""}} {
  set name [get_full_name $port]
  set margins {}
  foreach rf {rise fall} {
    set ends [find_timing_paths -${rf}_from $port -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count 8]
    foreach end $ends {
      set edge [$end target_clk_edge]
      if { $edge eq "NULL" } continue
      set start [[$end path] start_path]
      if { $launch ne "" && [string first " $launch " [$start tag]] < 0 } continue
      set data [expr { [$end data_arrival_time] - [$start arrival] }]
      set latency [$end target_clk_delay]
      set check [$end margin]
      if { [$end min_max] eq "max" } {
        set kind setup
        set margin [expr { ($data - $latency + $check) * $::ns }]
      } else {
        set kind hold
        set margin [expr { ($latency - $data + $check) * $::ns }]
      }
      set clock_rf [expr { [$edge transition] eq "^" ? "rise" : "fall" }]
      set key [list $kind $name [dict get $::clock_ports [get_name [$edge clock]]] $clock_rf $rf]
      if { ![dict exists $margins $key] || $margin > [dict get $margins $key] } {
        dict set margins $key $margin
      }
    }
  }
  return $margins
}

# Inputs, from the mode's input delays
set inputs {}
set margins {}
foreach port [get_ports -quiet * -filter "direction == input"] {
  if { [get_full_name $port] ni [dict values $clock_ports] } {
    lappend inputs $port
    set margins [dict merge $margins [input_margins $port]]
  }
}

# write_timing_model times every input from an arrival of OpenSTA's default input clock, which no exception
# between the mode's clocks matches. Where such an exception leaves a check out (the hold of scan_en at the
# partition's MAC registers), that check is taken from the same arrival. It is added beside the mode's input
# delays, since OpenSTA can't remove an input delay with a reference pin.
sta::set_use_default_arrival_clock 1
set default_clock [get_name [sta::default_arrival_clock]]
set_input_delay -add_delay 0 $inputs
foreach port $inputs {
  dict for {key margin} [input_margins $port $default_clock] {
    if { ![dict exists $margins $key] } {
      dict set margins $key $margin
    }
  }
}

foreach port [get_ports -quiet * -filter "direction == input"] {
  set name [get_full_name $port]
  puts $out "port $name input"
  dict for {key margin} $margins {
    if { [lindex $key 1] eq $name } {
      puts $out [format "%s %s %s %s %s %.4f" {*}$key $margin]
    }
  }
}

# Outputs: the latest arrival from each clock edge, at the modes' port load
foreach port [get_ports -quiet * -filter "direction == output"] {
  set name [get_full_name $port]
  puts $out "port $name output"
  puts $out [format "load %s %.5f" $name [expr { [sta::port_ext_pin_cap $port max] * 1e12 }]]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set delays {}
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf max]
    while { [$paths has_next] } {
      set path [$paths next]
      # Arrivals of the default input clock come from the inputs, not from our clocks
      if { [string first " $default_clock " [$path tag]] >= 0 } continue
      if { ![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock mark] } {
        puts $out "unknown path tag at $name: [$path tag]"
        continue
      }
      set clock_rf [expr { $mark eq "^" ? "rise" : "fall" }]
      set delay [expr { ([$path arrival] - [[sta::find_clock $clock] time $clock_rf]) * $ns }]
      set key [list clock_to_out $name [dict get $clock_ports $clock] $clock_rf $rf]
      if { ![dict exists $delays $key] || $delay > [dict get $delays $key] } {
        dict set delays $key $delay
      }
    }
    $paths finish
  }
  dict for {key delay} $delays {
    puts $out [format "%s %s %s %s %s %.4f" {*}$key $delay]
  }
}
close $out
