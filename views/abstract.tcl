# LEF abstract of the routed top

read_db $::env(TOP_RESULTS)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/ubm_top.lef
