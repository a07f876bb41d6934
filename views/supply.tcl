# Supply pins of the LEF abstracts

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set problems 0
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
  set master [[ord::get_db] findMaster [file rootname [file tail $lef]]]
  if { $master eq "NULL" } {
    puts "$lef: no macro named after the file"
    incr problems
    continue
  }
  set found {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if { $type ni {POWER GROUND} } continue
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    puts "[$master getName] [$mterm getName] $type on [join $layers {, }]"
    if { [llength $layers] } {
      lappend found $type
    }
  }
  foreach type {POWER GROUND} {
    if { $type ni $found } {
      puts "[$master getName]: no $type pin with a shape"
      incr problems
    }
  }
}
exit [expr { $problems > 0 }]
