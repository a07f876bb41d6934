# Top: the four partitions in a row on the north side, the top's own logic in a strip below

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ROOT := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/common.mk

export DESIGN_NAME = ubm_top
export DESIGN_NICKNAME = ubm_top
# Six threads, so that the top runs beside the partition's eight
export NUM_CORES = 6

# Partition views, from the partition's own run
CHAN_VIEWS = $(abspath $(WORK_HOME)/../ubm_chan/abstract)
BLOCK_LEFS = $(CHAN_VIEWS)/ubm_chan.lef
BLOCK_SLOW_VIEWS = $(CHAN_VIEWS)/ubm_chan_slow.lib
BLOCK_FAST_VIEWS = $(CHAN_VIEWS)/ubm_chan_fast.lib
BLOCK_TYP_VIEWS = $(CHAN_VIEWS)/ubm_chan_typ.lib
BLOCK_INSERTION = $(CHAN_VIEWS)/ubm_chan_slow.insertion
BLOCK_GDS = $(abspath $(WORK_HOME)/../ubm_chan/results/ihp-sg13g2/ubm_chan/base/6_final.gds)

# Synthesis
# ubm_chan comes in as a black box from its Liberty view
export VERILOG_FILES ?= $(sort $(wildcard $(ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(ROOT)/rtl/top/*.sv))
export SDC_FILE ?= $(ROOT)/constraints/ubm_top/flow.sdc
export UBM_SDC = $(SDC_FILE)

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/size_top.tcl
export NORTH_MARGIN = 30
export BLOCK_SPACING = 40
export STRIP_HEIGHT = 220
export PARTITION_MARGIN = 10
export MACRO_HALO = 20 20
# Rows in the north margin, this far above the partitions, for the scan ports' buffers
export NORTH_ROWS_GAP = 5
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros_top.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/grid_top.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Wire estimate
# The platform's estimate was 27% low in capacitance on average, 60% at worst, on the nets with the most extracted
# capacitance in run top-11, and several times high in resistance on Metal2 and Metal3
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/wire_rc_top.tcl

# Placement
export PLACE_DENSITY = 0.60
# AFE registers at their pins, and repeaters on every net longer than a millimetre
export AFE_REGISTERS_TCL = $(FLOW_DIR)/scripts/afe_registers.tcl
export MAX_WIRE_LENGTH = 1000
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pins_top.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 16
export SCAN_IN = scan_in
export SCAN_OUT = scan_out

# Repair margins
# The top's long wires came out 0.4 ns slower in setup and past the slew and capacitance limits after routing and
# extraction than the flow's estimates before routing (run top-8), so its repairs keep more in hand.
export SETUP_SLACK_MARGIN = 0.3
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_route.tcl
export POST_ROUTE_ROUNDS = 1
export POST_ROUTE_MARGIN = 15
# Hold on the wires of the repair round's new routing: one round of hold repair alone, on a new
# extraction, with the same margin as the flow's repairs before routing
export POST_ROUTE_HOLD_ROUNDS = 1
export POST_ROUTE_HOLD_MARGIN = 0.1
# Antennas are repaired at global route, ahead of detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# No 1x buffers or inverters: on the top's long nets the repairs left them driving up to 390 fF, past the
# capacitance limit and 1.9 ns a stage, once routed (run top-10)
export DONT_USE_CELLS = sg13g2_buf_1 sg13g2_inv_1

# Clock trunks
# The builder's own tree spread the partitions' pins over 4 to 10 ns and delayed the clock muxes' flops to the
# registers' latency (see the run record on the top's clock tree). Each tree therefore gets a buffered H-trunk to
# four taps and the builder works below them; delay cells then set the top's core registers near 4.15 ns.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_trunk.tcl
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_SPACING = 650
export CORE_CLOCK_NET = clk_core
export MAC_CLOCK_NET = clk_mac_tree
export CLOCK_GATE_CELLS = sg13g2_slgcp_1
export CLOCK_BALANCE_TCL = $(FLOW_DIR)/scripts/clock_balance.tcl
export CLOCK_CORE_NAME = clk_a
export CLOCK_MAC_NAME = clk_mac
export CLOCK_CORE_TARGET = 4.15
export CLOCK_CORE_CEILING = 4.25
# The test mux's clk_scan loads get delay cells until a partition's two clock pins are as far apart in shift as in
# the functional modes
export SCAN_CLOCK_NET = clk_scan
export SCAN_CLOCK_NAME = clk_scan
export SCAN_LEG_PATTERN = u_clk_test/*
export SCAN_LEG_GATE = u_clk_test/u_gate1
export SCAN_LEG_CORE_PIN = u_ch0/clk_core
export SCAN_LEG_MAC_PIN = u_ch0/clk_mac
# The AFE output registers' branch runs this much later than the core target (specification, section AFE window)
export CLOCK_AFE_OFFSET = 0.2
# 8x leaf buffers: with 4x ones, leaves of the gated nets reached 159 ps of clock slew at the typical corner (run
# top-9), against 150 ps
export CTS_BUF_LIST = sg13g2_buf_8 sg13g2_buf_16
export BLOCK_SLOW_VIEWS
