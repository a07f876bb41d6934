# Wire estimate of the top, from run top-11's extraction
# On the twenty nets with the most extracted capacitance the platform's estimate came out 20 to 60% low in
# capacitance, and up to five times high in resistance on Metal2 and Metal3 (run record *Long nets at the top*). Metal5 was
# then raised from 200 to 225 fF/mm, where the long nets of run top-16 read 229. Units are
# kOhm and pF per um, as in the platform's file. Metal1 and the vias keep the platform's values.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 0.53E-03 -capacitance 2.35E-04
set_layer_rc -layer Metal3 -resistance 0.57E-03 -capacitance 1.80E-04
set_layer_rc -layer Metal4 -resistance 0.51E-03 -capacitance 2.05E-04
set_layer_rc -layer Metal5 -resistance 0.70E-03 -capacitance 2.25E-04
set_wire_rc -signal -resistance 0.56E-03 -capacitance 2.05E-04
set_wire_rc -clock -resistance 1.0E-03 -capacitance 1.90E-04

set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
