# ubm_top in scan shift: clk_scan runs both trees

# Clocks
# All four stay defined, so that the clock muxes' own flops are timed
create_clock -name clk_a -period 7.2338 [get_ports clk_a]
create_clock -name clk_b -period 8.1380 [get_ports clk_b]
create_clock -name clk_mac -period 10.0 [get_ports clk_mac]
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

set_clock_uncertainty -setup 0.2171 [get_clocks clk_a]
set_clock_uncertainty -setup 0.2442 [get_clocks clk_b]
set_clock_uncertainty -setup 0.30 [get_clocks clk_mac]
set_clock_uncertainty -setup 1.20 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock mux inputs
# A constant on a mux select stops at its enable flops, so the test mux is fixed at the enable pin of a gating cell.
# It passes clk_scan: its gate for the rate mux is held closed. The rate mux itself keeps running.
set_case_analysis 0 [get_pins u_clk_test/u_gate0/B]

# Test controls
# Test mode: u_clk_mac_test passes clk_scan and the reset synchronizers are bypassed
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

# Every port on the scan clock, 40% of its period as for the MAC
set scan [at_mean_arrival clk_scan]
set inputs [get_ports {afe_ts[*] afe_drv_status[*] mac_data[*] mac_valid mac_last scan_in[*]}]
set outputs [get_ports {afe_dac[*] afe_gain[*] afe_en mac_ready mac_status[*] scan_out[*]}]
set_input_delay {*}$scan -max 16.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max 16.0 $outputs
set_output_delay {*}$scan -min -0.3 $outputs

# Asynchronous inputs
# With the synchronizers bypassed the resets reach every flop. Into the clk_scan trees they get one scan period, the
# budget of every port in shift and the partitions' own bound. rate_sel, and the resets where they reach the rate
# mux's flops, get one clk_a period. No hold or removal check.
set_max_delay 7.2338 -ignore_clock_latency -from [get_ports {rst_core_n rst_mac_n rate_sel}]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mac_n}] -to [get_clocks clk_scan]
set_false_path -hold -from [get_ports {rst_core_n rst_mac_n rate_sel}]

# Clock crossings
# clk_a, clk_b and clk_scan are unrelated, and clk_mac reaches no register in shift. Their crossings go through synchronizers,
# except that clk_a and clk_b also meet on the test mux's own flops, which test_mode holds cleared. Each path is bounded
# by the faster period without tree latency and has no hold check.
set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks {clk_b clk_scan}]
set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks {clk_b clk_scan}] -to [get_clocks clk_a]
set_max_delay 8.1380 -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_scan]
set_max_delay 8.1380 -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks {clk_b clk_scan}]
set_false_path -hold -from [get_clocks {clk_b clk_scan}] -to [get_clocks clk_a]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_scan]
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_b]
