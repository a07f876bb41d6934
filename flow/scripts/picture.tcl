# Picture of the placed level, drawn by KLayout from a DEF of the database

read_db $::env(RESULTS_DIR)/3_place.odb
set def $::env(OBJECTS_DIR)/picture.def
write_def $def
exec klayout -zz -r [file dirname [info script]]/picture.py \
  -rd design=$def -rd png=$::env(PICTURE) -rd layers=$::env(PLATFORM_DIR)/sg13g2.lyp \
  -rd lefs=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] ,] >@ stdout 2>@ stderr
