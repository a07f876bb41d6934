# Top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clock ports
[[timing.clock]]
name = ["clk_a"]
modes = ["func_a", "func_b", "shift"]
period_ns = 7.2338
uncertainty_ns = [0.05, 0.2171]

[[timing.clock]]
name = ["clk_b"]
modes = ["func_a", "func_b", "shift"]
period_ns = 8.1380
uncertainty_ns = [0.05, 0.2442]

[[timing.clock]]
name = ["clk_mac"]
modes = ["func_a", "func_b", "shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_scan"]
modes = ["func_a", "func_b", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Clock mux output, where the SDC gives it a clock of its own
[[timing.clock]]
name = ["clk_core"]
modes = ["func_a"]
period_ns = 7.2338
uncertainty_ns = [0.05, 0.2171]
optional = true

[[timing.clock]]
name = ["clk_core"]
modes = ["func_b"]
period_ns = 8.1380
uncertainty_ns = [0.05, 0.2442]
optional = true

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

# AFE: 65% of the period and 0.3 ns hold at the AFE clock pin, restated
# against our mean register arrival for a slow-corner mean of 4.0 to 4.3 ns
[[timing.port]]
name = ["afe_*"]
modes = ["func_a"]
input_ns = [0.0, 4.70]
output_ns = [-0.3, 5.00]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["afe_*"]
modes = ["func_b"]
input_ns = [0.0, 5.29]
output_ns = [-0.3, 5.59]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 20

# MAC stream: 4.0 ns each way
[[timing.port]]
name = ["mac_*"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 4.0]
output_ns = [-0.3, 4.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 20

# Every port in shift: 40% of the scan period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [-0.3, 16.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func_a", "func_b"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput, from the testbench's workload run
[[goal]]
figure = "bench_samples_per_kclk"
min = 1000

[[goal]]
figure = "bench_clocks_per_symbol"
max = 27

# Outline at RTL freeze: four partitions at 52% utilization in a row with 40 um channels, the north margin and the
# strip of the top's own logic, 4,980 x 1,678.84 um
[[goal]]
figure = "die_area_um2"
max = 8360700
