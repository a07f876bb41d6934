# Parasitics of the routed top for one corner

source [file dirname [info script]]/load.tcl
set corner $::env(VIEW_CORNER)
read_db $::env(TOP_RESULTS)/6_final.odb

# The kit's rules hold one process corner, so every corner gets the same wires
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $kit/IHP_rcx_patterns.rules
write_spef $::env(VIEWS)/ubm_top_$corner.spef
