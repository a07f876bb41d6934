# ubm_chan in scan shift, release 2.0 (adds ctl_free and ctl_last)

# Clocks
# Both ports carry clk_scan in shift, so the two clocks share one waveform and are timed together
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_mac -period 40.0 [get_ports clk_mac]

set_clock_uncertainty -setup 1.20 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Test mode bypasses the reset synchronizers so that the chains reach every flop
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets, against the mean clock arrival at our registers
source /opt/signoff/sdc.tcl

# Pin latencies that the top delivers
# The top's balance brings our core and MAC registers to one mean arrival, so it reaches the MAC pin later than the
# core pin by the difference of our own mean insertions (integration notes, section Clock relations). The offset at
# this corner is the MAC clock's source latency. The top's separate paths to the two pins, about 1.9 and 3.5 ns at
# slow, vary by the 5% derates (0.27 ns), and its balance leaves the two means up to about 0.2 ns apart: paths
# between the two clocks keep 0.45 ns more hold uncertainty than the clocks' own 0.05 ns.
set_clock_latency -source [expr { [mean_clock_arrival clk_core] - [mean_clock_arrival clk_mac] }] [get_clocks clk_mac]
set_clock_uncertainty -hold 0.50 -from [get_clocks clk_core] -to [get_clocks clk_mac]
set_clock_uncertainty -hold 0.50 -from [get_clocks clk_mac] -to [get_clocks clk_core]

# Core interfaces and scan chains, 40% of the scan period as at the top
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*] ctl_load ctl_discard ctl_queue ctl_coef_set ctl_profile[*] ctl_symbols[*] ctl_mode ctl_start ctl_mu[*] ctl_abort scan_in[*]}]
set core_outputs [get_ports {cfg_ready ctl_idle ctl_free ctl_last ctl_underrun tx_data[*] tx_active scan_out[*]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min -0.3 $core_outputs

# Payload writes
set mac [at_mean_arrival clk_mac]
set_input_delay {*}$mac -max 16.0 [get_ports {q_valid q_queue q_data[*]}]
set_input_delay {*}$mac -min 0.0 [get_ports {q_valid q_queue q_data[*]}]
set_output_delay {*}$mac -max 16.0 [get_ports {q_room[*]}]
set_output_delay {*}$mac -min -0.3 [get_ports {q_room[*]}]

# Asynchronous inputs
# With the synchronizers bypassed the resets reach every flop: bounded by one scan period, with no removal check
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mac_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mac_n}]
