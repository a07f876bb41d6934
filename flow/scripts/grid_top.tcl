# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails in the strip, TopMetal1 down to them, TopMetal2 across the die as the top's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 5.0 -pitch 75.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins meet the TopMetal2 straps
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partition -macro -cells [lsort -unique $partition_masters] -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
