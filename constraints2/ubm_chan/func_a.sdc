# ubm_chan in mode A, release 2.0 (adds ctl_free and ctl_last)

# Clocks
create_clock -name clk_core -period 7.2338 [get_ports clk_core]
create_clock -name clk_mac -period 10.0 [get_ports clk_mac]

set_clock_uncertainty -setup 0.2171 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_mac]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Functional mode: scan flops take their data inputs and the reset synchronizers are in the path
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift, so clock gates and scan flops work as in the RTL
set_case_analysis 0 [get_ports scan_en]
# The scan inputs reach only scan flop inputs that scan_en deselects, so they are held too
set_case_analysis 0 [get_ports {scan_in[*]}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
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

# Scan chains
# A chain can end on either tree, so scan_out is referred to both functional clocks
set_output_delay {*}$core -max 4.34 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min -0.1 [get_ports {scan_out[*]}]
set_output_delay {*}$mac -max 6.0 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$mac -min -0.1 -add_delay [get_ports {scan_out[*]}]
# The chains' last flops carry functional data here, which nothing reads at scan_out outside shift
set_false_path -to [get_ports {scan_out[*]}]

# Asynchronous inputs
# Both resets reach only their synchronizers here: bounded by one clk_core period, with no removal check
set_max_delay 7.2338 -ignore_clock_latency -from [get_ports {rst_core_n rst_mac_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mac_n}]

# Clock crossings
# clk_core and clk_mac are unrelated. Their crossings go through Gray pointers and synchronizers, so each path is bounded by the faster period without tree latency and has no hold check.
set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mac]
set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mac]
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_core]
