# Channel partition sign-off, release 2.0
include = "signoff/ubm_chan.limits.toml"
design = "designs/ubm_chan_2.json"

# The 2.0 flow's folder, which make passes as -D build=$(BUILD_2)
[vars]
build = "build/flow2"

[files]
synth = "$build/ubm_chan/results/ihp-sg13g2/ubm_chan/base/1_2_yosys.v"
odb = "$build/ubm_chan/results/ihp-sg13g2/ubm_chan/base/6_final.odb"
gds = "$build/ubm_chan/results/ihp-sg13g2/ubm_chan/base/6_final.gds"

# Modes, the main one first
[[mode]]
name = "func_a"
sdc = ["constraints2/ubm_chan/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints2/ubm_chan/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints2/ubm_chan/shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The kit's extra DRC rules are left out, as at a release of over 10,000 cells. make drc-extra runs them, which
# takes 36 minutes here and 2.8 hours at the top.
[decks]
extra_rules = false

[timing]
max_fanout = 8

# Port budgets
# The top keeps 60% of each functional period for its register and transport wire.
# In shift every port gets 40% of the scan period, as at the top.
[[timing.port]]
name = ["cfg_*", "ctl_*", "tx_*"]
modes = ["func_a"]
input_ns = [0.0, 4.34]
output_ns = [-0.1, 4.34]
against = "mean"

[[timing.port]]
name = ["cfg_*", "ctl_*", "tx_*"]
modes = ["func_b"]
input_ns = [0.0, 4.88]
output_ns = [-0.1, 4.88]
against = "mean"

[[timing.port]]
name = ["q_*"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 6.0]
output_ns = [-0.1, 6.0]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [-0.3, 16.0]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the chains exist only in the layout"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the MAC tree and the core tree"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mac_n"]
modes = ["func_a", "func_b"]
reason = "outside resets, each asserted at once and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_mac_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so that the chains control every flop"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode changes only while both resets are asserted"

[[crossing]]
scheme = "synchroniser"
from = ["*write_gray"]
reason = "Gray write pointer of each payload ring, into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["*read_gray"]
reason = "Gray read pointer of each payload ring, back into the MAC domain for q_room"
