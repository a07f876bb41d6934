# ubm_chan for placement, tree and repair: mode A clocks with the scan controls free, release 2.0 (adds ctl_free and ctl_last)

# Clocks
# Mode A has the shortest core period, and the flow repairs shift paths at that period too
create_clock -name clk_core -period 7.2338 [get_ports clk_core]
create_clock -name clk_mac -period 10.0 [get_ports clk_mac]

set_clock_uncertainty -setup 0.2171 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_mac]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drive and load
# The timing views leave the clock ports undriven, since the top drives them from its own tree and a driving cell
# there would enter every arc of the views
if { [info exists ::ubm_view] } {
  set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets, against the mean clock arrival at our registers
source /opt/signoff/sdc.tcl

# Core interfaces
# The top keeps 60% (4.34 ns) for its register's clock to output and up to 2 mm of buffered wire, and leaves us 2.68 ns from pin to register
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*] ctl_load ctl_discard ctl_queue ctl_coef_set ctl_profile[*] ctl_symbols[*] ctl_mode ctl_start ctl_mu[*] ctl_abort}]
set core_outputs [get_ports {cfg_ready ctl_idle ctl_free ctl_last ctl_underrun tx_data[*] tx_active}]
set_input_delay {*}$core -max 4.34 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 4.34 $core_outputs
set_output_delay {*}$core -min -0.1 $core_outputs

# Payload writes, split the same way
set mac [at_mean_arrival clk_mac]
set_input_delay {*}$mac -max 6.0 [get_ports {q_valid q_queue q_data[*]}]
set_input_delay {*}$mac -min 0.0 [get_ports {q_valid q_queue q_data[*]}]
set_output_delay {*}$mac -max 6.0 [get_ports {q_room[*]}]
set_output_delay {*}$mac -min -0.1 [get_ports {q_room[*]}]

# Scan chains and scan enable
# Shift runs at 40 ns in silicon. Held to 40% of the mode A period here, the shift paths and the scan enable tree get hold repair with the rest.
set_input_delay {*}$core -max 2.89 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core -max 2.89 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min -0.3 [get_ports {scan_out[*]}]

# Static and asynchronous inputs
# test_mode changes only while both resets are asserted, so no path from it is timed
set_false_path -from [get_ports test_mode]
# The resets reach their synchronizers, and every flop through the test bypass: one clk_core period, with no removal check.
# The zero input delay only lets the flow's own checks see these paths as timed, since the maximum delay replaces the clock's bound.
set_input_delay -clock clk_core 0.0 [get_ports {rst_core_n rst_mac_n}]
set_max_delay 7.2338 -ignore_clock_latency -from [get_ports {rst_core_n rst_mac_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mac_n}]

# Clock crossings
# clk_core and clk_mac are unrelated. Their crossings go through Gray pointers and synchronizers, so each path is bounded by the faster period without tree latency and has no hold check.
set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mac]
set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mac]
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_core]

# Scan shift, once the tree is built
# In shift both ports carry one scan clock, so the crossings above and the chains' ends become paths of one source
# with hold checks. clk_scan and clk_scan_mac stand for it on the two ports, exclusive with the functional clocks, so
# that hold repair sees those paths. They are created only after the tree, since the tree builder takes one clock per
# port, and left out of the timing views (::ubm_view), whose arcs belong to the functional clocks.
if { [info exists ::clock_tree_built] && $::clock_tree_built && ![info exists ::ubm_view] } {
  create_clock -name clk_scan -period 40.0 -add [get_ports clk_core]
  create_clock -name clk_scan_mac -period 40.0 -add [get_ports clk_mac]
  set_propagated_clock [get_clocks {clk_scan clk_scan_mac}]
  set_clock_uncertainty -setup 1.20 [get_clocks {clk_scan clk_scan_mac}]
  set_clock_uncertainty -hold 0.05 [get_clocks {clk_scan clk_scan_mac}]
  set_clock_groups -physically_exclusive -group {clk_scan clk_scan_mac} -group {clk_core clk_mac}
  # The top delivers the two pins apart: its balance brings our core and MAC registers to one mean arrival, so the
  # MAC pin comes later than the core pin by the difference of our own mean insertions (integration notes, section
  # Clock relations). The top's separate paths to the two pins, about 1.9 and 3.5 ns at slow, vary by the 5% derates
  # (0.27 ns), and its balance leaves the two means up to about 0.2 ns apart: the crossings between the pins keep
  # 0.45 ns more hold uncertainty than the 0.05 ns of the clock. A source latency takes no corner, and early and late
  # values would also part the port budgets' launch and capture, so the MAC pin gets the mean of the slow and fast
  # offsets, and the crossings also keep half their difference (the shift mode's own constraints take each corner's).
  set scan_offsets [lmap corner {slow fast} { expr { [mean_clock_arrival clk_core $corner] - [mean_clock_arrival clk_mac $corner] } }]
  set scan_offset [expr { ([lindex $scan_offsets 0] + [lindex $scan_offsets 1]) / 2 }]
  set scan_spread [expr { 0.50 + abs([lindex $scan_offsets 0] - [lindex $scan_offsets 1]) / 2 }]
  set_clock_latency -source $scan_offset [get_clocks clk_scan_mac]
  set_clock_uncertainty -hold $scan_spread -from [get_clocks clk_scan] -to [get_clocks clk_scan_mac]
  set_clock_uncertainty -hold $scan_spread -from [get_clocks clk_scan_mac] -to [get_clocks clk_scan]
  # Referred, as in the shift mode, to the register nearest each tree's mean arrival
  set core_reference [lindex [at_mean_arrival clk_core] 3]
  set mac_reference [lindex [at_mean_arrival clk_mac] 3]
  set scan_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*] ctl_load ctl_discard ctl_queue ctl_coef_set ctl_profile[*] ctl_symbols[*] ctl_mode ctl_start ctl_mu[*] ctl_abort scan_in[*] scan_en}]
  set scan_outputs [get_ports {cfg_ready ctl_idle ctl_free ctl_last ctl_underrun tx_data[*] tx_active scan_out[*]}]
  set_input_delay -clock clk_scan -reference_pin $core_reference -max 16.0 -add_delay $scan_inputs
  set_input_delay -clock clk_scan -reference_pin $core_reference -min 0.0 -add_delay $scan_inputs
  set_output_delay -clock clk_scan -reference_pin $core_reference -max 16.0 -add_delay $scan_outputs
  set_output_delay -clock clk_scan -reference_pin $core_reference -min -0.3 -add_delay $scan_outputs
  set_input_delay -clock clk_scan_mac -reference_pin $mac_reference -max 16.0 -add_delay [get_ports {q_valid q_queue q_data[*]}]
  set_input_delay -clock clk_scan_mac -reference_pin $mac_reference -min 0.0 -add_delay [get_ports {q_valid q_queue q_data[*]}]
  set_output_delay -clock clk_scan_mac -reference_pin $mac_reference -max 16.0 -add_delay [get_ports {q_room[*]}]
  set_output_delay -clock clk_scan_mac -reference_pin $mac_reference -min -0.3 -add_delay [get_ports {q_room[*]}]
}
