# Top-level sign-off
include = "signoff/ubm_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/ubm_top/results/ihp-sg13g2/ubm_top/base/1_2_yosys.v"
odb = "build/flow/ubm_top/results/ihp-sg13g2/ubm_top/base/6_final.odb"
gds = "build/flow/ubm_top/results/ihp-sg13g2/ubm_top/base/6_final.gds"

# Modes, the main one first
[[mode]]
name = "func_a"
sdc = ["constraints/ubm_top/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/ubm_top/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ubm_top/shift.sdc"]

# Memories inside the partitions
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The channel partition, hardened once and placed four times
[[macro]]
name = "ubm_chan"
lef = "build/flow/ubm_chan/abstract/ubm_chan.lef"
gds = "build/flow/ubm_chan/results/ihp-sg13g2/ubm_chan/base/6_final.gds"
lib = { slow = "build/flow/ubm_chan/abstract/ubm_chan_slow.lib", typical = "build/flow/ubm_chan/abstract/ubm_chan_typ.lib", fast = "build/flow/ubm_chan/abstract/ubm_chan_fast.lib" }

# The kit's extra DRC rules are left out, as at a release of over 10,000 cells. make drc-extra runs them, which
# takes 36 minutes here and 2.8 hours at the top.
[decks]
extra_rules = false

[timing]
max_fanout = 8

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
scheme = "other"
from = ["rst_core_n", "rst_mac_n"]
to = ["u_ch*.rst_core_n", "u_ch*.rst_mac_n"]
reason = "each partition synchronizes both resets itself, and its own sign-off checks them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mac_n"]
modes = ["func_a", "func_b"]
reason = "outside resets, each released through a two-flop synchronizer in every domain and at every clock mux input"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_mac_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so that the chains control every flop"

[[crossing]]
scheme = "reset"
from = ["u_clk_rate.g_stopped_clear1.g_age[*].u_reset_age", "u_clk_rate.u_reset_sync0"]
to = ["u_clk_rate.u_reset_meta1", "u_clk_rate.u_reset_sync1"]
modes = ["func_a", "func_b"]
reason = "the rate mux clears its clk_b reset synchronizer once clk_a's chain has been in reset for five falling edges; the clear asserts at once, and clk_b's chain leaves reset through its own two flops, whose second stage holds 0 at the clear's release"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode changes only while both resets are asserted"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
reason = "outside pin, synchronized into the core domain and acted on only between bursts"

[[crossing]]
scheme = "synchroniser"
from = ["rate_select", "u_clk_rate.u_enable0", "u_clk_rate.u_enable1"]
to = ["u_clk_rate.u_meta0", "u_clk_rate.u_meta1"]
gated_by = ["rate_select", "u_clk_rate.u_enable0", "u_clk_rate.u_enable1"]
reason = "glitch-free rate mux, in which each input's enable chain takes the select, qualified by the other chain's enable, on that input's falling edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_test.u_enable1"]
to = ["u_clk_test.u_meta0"]
gated_by = ["test_mode", "u_clk_test.u_enable1"]
reason = "glitch-free test clock mux, in which the clk_a or clk_b chain takes test_mode, qualified by the clk_scan chain's enable, on its own falling edge; the constraints hold the clk_scan leg's gate at 0 in func_a and func_b, and once a hold delay cell stands between u_enable1 and that gate (run top-31), the enable's path into u_meta0 is seen as a crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_mac.synced", "mac_alive"]
reason = "the MAC domain's reset level into the core domain, and the core side's copy back into the MAC domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.wr_gray", "u_command_fifo.wr_binary[3]", "u_command_fifo.rd_gray", "u_command_fifo.rd_binary[3]"]
reason = "Gray pointers of the command FIFO, whose top bit synthesis shares with the binary count"

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.g_entry*.stored"]
reason = "command FIFO words, read only from entries whose write has crossed with the Gray write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.drop_toggle", "u_status.underrun_toggle", "fault", "mode"]
to = ["u_status.u_flag_sync.meta"]
reason = "single-bit levels and event toggles into the MAC domain, where two events closer than four clk_mac cycles may show as one, as the interface allows"
