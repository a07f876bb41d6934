# Channel partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 37000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Both clock ports carry clk_scan in shift
[[timing.clock]]
name = ["clk_core", "clk_mac"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_core"]
modes = ["func_a"]
period_ns = 7.2338
uncertainty_ns = [0.05, 0.2171]

[[timing.clock]]
name = ["clk_core"]
modes = ["func_b"]
period_ns = 8.1380
uncertainty_ns = [0.05, 0.2442]

[[timing.clock]]
name = ["clk_mac"]
modes = ["func_a", "func_b"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# Outline at RTL freeze: the partition at 52% utilization, 1,200 x 1,428.84 um
[[goal]]
figure = "die_area_um2"
max = 1714700
