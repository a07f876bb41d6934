# The top's clock balance comes first, since port budgets follow the registers' mean arrival
if { [info exists ::env(CLOCK_BALANCE_TCL)] } {
  source $::env(CLOCK_BALANCE_TCL)
}

# Timing repair against the built tree
# The flow's own repair runs with ideal clocks; port budgets follow the tree, so the
# constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(UBM_SDC)
# The partition's SRAM clock pins, against its registers
if { [info exists ::env(MACRO_CLOCK_TCL)] } {
  source $::env(MACRO_CLOCK_TCL)
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
