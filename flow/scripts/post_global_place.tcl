# After global placement: scan chains, macro read registers, spares
set scripts [file dirname [info script]]
if { [info exists ::env(AFE_REGISTERS_TCL)] } {
  source $::env(AFE_REGISTERS_TCL)
}
source $scripts/scan_stitch.tcl
source $scripts/read_registers.tcl
source $scripts/spare_cells.tcl
