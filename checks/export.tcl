# Netlist and parasitics of one level from its database

foreach file $::env(SLOW_LIBERTY) {
  read_liberty $file
}
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Parasitics
if { $::env(PARASITICS) == "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $::env(SPEF)
} else {
  estimate_parasitics -placement -spef_file $::env(SPEF)
}

# Netlist without fill, decap and taps, as the flow writes its final one
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
