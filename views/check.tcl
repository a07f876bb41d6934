# Liberty model of a level read back beside its LEF, against the routed level's port timing

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit/lef/sg13g2_tech.lef
set design $::env(VIEW_DESIGN)
read_lef $::env(VIEWS)/$design.lef
read_liberty $::env(MODEL)

# Pins of the LEF against ports of the model
set problems {}
set master [[ord::get_db] findMaster $design]
set model [sta::find_liberty_cell $design]
if { $master eq "NULL" || $model eq "NULL" } {
  error "no $design in $::env(VIEWS)/$design.lef or in $::env(MODEL)"
}
set signals {}
set singles {}
set buses {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } continue
  set name [$mterm getName]
  set port [$model find_liberty_port $name]
  set direction [string tolower [$mterm getIoType]]
  dict set signals $name $direction
  if { $port eq "NULL" } {
    lappend problems "missing $name: in the LEF, not in the model"
    continue
  }
  set model_direction [get_property $port direction]
  if { $model_direction ne $direction } {
    lappend problems "direction $name: $model_direction in the model, $direction in the LEF"
  }
  if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
    dict lappend buses $bus $bit
    dict set bus_direction $bus $direction
  } else {
    dict set singles $name $direction
  }
}
set ports [$model liberty_port_iterator]
while { [$ports has_next] } {
  set port [$ports next]
  set members [list $port]
  if { [$port is_bus] } {
    set members {}
    set iterator [$port member_iterator]
    while { [$iterator has_next] } { lappend members [$iterator next] }
    $iterator finish
  }
  foreach member $members {
    if { [$master findMTerm [$member name]] eq "NULL" } {
      lappend problems "missing [$member name]: in the model, not in the LEF"
    }
  }
}
$ports finish

# One instance of the model in a wrapper of the same ports
set declarations {}
set connections {}
dict for {bus indices} $buses {
  set indices [lsort -integer $indices]
  lappend declarations "  [dict get $bus_direction $bus] \[[lindex $indices end]:[lindex $indices 0]\] $bus;"
  lappend connections ".$bus\($bus\)"
}
dict for {name direction} $singles {
  lappend declarations "  $direction $name;"
  lappend connections ".$name\($name\)"
}
set wrapper [file rootname $::env(REPORT)]_wrapper.v
file mkdir [file dirname $wrapper]
set file [open $wrapper w]
puts $file "module views_wrapper ([join [concat [dict keys $buses] [dict keys $singles]] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $design u_model ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design views_wrapper

# Routed port timing: ports, loads and timing records
set routed_ports {}
set routed {}
set file [open $::env(PORT_TIMING)]
set number 0
while { [gets $file line] >= 0 } {
  incr number
  if { [regexp {^port (\S+) (input|output)$} $line -> name direction] } {
    dict set routed_ports $name $direction
  } elseif { [regexp {^load (\S+) ([-0-9.e]+)$} $line -> name load] } {
    set_load $load [get_ports $name]
  } elseif { [regexp {^(setup|hold|clock_to_out) (\S+) (\S+) (rise|fall) (rise|fall) ([-0-9.e]+)$} $line -> kind name clock clock_rf data_rf value] } {
    dict set routed [list $kind $name $clock $clock_rf $data_rf] $value
  } else {
    lappend problems "unparsed line $number of $::env(PORT_TIMING): $line"
  }
}
close $file

# Model port timing, from the arcs of the instance
set roles {setup setup hold hold "Reg Clk to Q" clock_to_out}
set modelled {}
foreach pin [get_pins u_model/*] {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      set edge [$edges next]
      set role [$edge role]
      if { $role eq "wire" } continue
      if { ![dict exists $roles $role] } {
        lappend problems "unexpected arc [get_full_name $pin] -> [get_full_name [$edge to_pin]]: $role"
        continue
      }
      set clock [get_name [[$edge from_pin] port]]
      set name [get_name [[$edge to_pin] port]]
      foreach arc [$edge timing_arcs] {
        set value [expr { [tcl::mathfunc::max {*}[$edge arc_delays $arc]] * 1e9 }]
        dict set modelled [list [dict get $roles $role] $name $clock [$arc from_edge_name] [$arc to_edge_name]] $value
      }
    }
    $edges finish
  }
}

# Comparison
set tolerance $::env(VIEW_TOLERANCE)
dict for {name direction} $routed_ports {
  if { [$model find_liberty_port $name] eq "NULL" } {
    lappend problems "missing $name: a port of the routed $design, not in the model"
  }
}
foreach name [dict keys $signals] {
  if { ![dict exists $routed_ports $name] } {
    lappend problems "missing $name: in the model, not a port of the routed $design"
  }
}
set report [open $::env(REPORT) w]
puts $report [format "%-12s %-18s %-9s %-5s %-5s %9s %9s %8s" check port clock edge data model routed diff]
set worst 0.0
set worst_key {}
foreach key [lsort [lsort -unique [concat [dict keys $routed] [dict keys $modelled]]]] {
  lassign $key kind name clock clock_rf data_rf
  set line [format "%-12s %-18s %-9s %-5s %-5s" $kind $name $clock $clock_rf $data_rf]
  if { ![dict exists $modelled $key] } {
    lappend problems "missing [join $key]: in the routed timing, not in the model"
    puts $report "$line [format %9s -] [format %9.4f [dict get $routed $key]] MISSING"
    continue
  }
  if { ![dict exists $routed $key] } {
    lappend problems "missing [join $key]: in the model, not in the routed timing"
    puts $report "$line [format %9.4f [dict get $modelled $key]] [format %9s -] MISSING"
    continue
  }
  set difference [expr { [dict get $modelled $key] - [dict get $routed $key] }]
  set status ""
  if { abs($difference) > $tolerance } {
    set status " OUTSIDE"
    lappend problems "outside [join $key]: [format {%.4f ns} $difference]"
  }
  if { abs($difference) >= abs($worst) } {
    set worst $difference
    set worst_key $key
  }
  puts $report "$line [format {%9.4f %9.4f %8.4f} [dict get $modelled $key] [dict get $routed $key] $difference]$status"
}
foreach problem $problems {
  puts $report "PROBLEM $problem"
}
set summary [format "%s against %s: %d records, worst difference %.4f ns (%s), tolerance %.3f ns, %d problems" \
  [file tail $::env(MODEL)] [file tail $::env(PORT_TIMING)] [dict size $modelled] $worst [join $worst_key] $tolerance [llength $problems]]
puts $report $summary
close $report
puts $summary
foreach problem [lrange $problems 0 19] {
  puts "  $problem"
}
if { [llength $problems] } {
  exit 1
}
