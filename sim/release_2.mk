# Release 2.0's MAC reset case on release 1.x's RTL. It tests the specification's rule that a MAC reset cuts a
# loaded burst at its first payload symbol, which 1.x misses (it sends the words already fetched, its listed
# erratum), so this simulation fails on 1.x. The patch of release 1.1 changes no MAC reset logic, so 1.0's RTL
# stands for every 1.x release here.
SPEC_1X_BUILD = $(CURDIR)/build/sim/reset_mac_1x
SPEC_1X_SRAMS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)
SPEC_1X_CELLS = sim/kit_cells.sv
# SPEC_DESIGN=design_2.json runs the same case on 2.0's RTL, where it passes
SPEC_DESIGN ?= design.json
SPEC_1X_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SPEC_DESIGN)'))['files']))")

.PHONY: sim-reset-mac-1x
sim-reset-mac-1x:
	rm -rf $(SPEC_1X_BUILD)
	mkdir -p $(SPEC_1X_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module ubm_tb -j 4 --Mdir $(SPEC_1X_BUILD)/obj -o bench \
	  $(SPEC_1X_CELLS) $(SPEC_1X_SRAMS) $(SPEC_1X_FILES) tb/ubm_tb_2.sv > $(SPEC_1X_BUILD)/build.log 2>&1
	$(SPEC_1X_BUILD)/obj/bench +test=reset_mac_pair +period_ns=7.2338 > $(SPEC_1X_BUILD)/run.log 2>&1 || true
	grep -m 3 "ERROR" $(SPEC_1X_BUILD)/run.log || true
	grep -E "^BENCH (PASS|FAIL)" $(SPEC_1X_BUILD)/run.log | tail -1
	test "$$(grep -E '^BENCH (PASS|FAIL)' $(SPEC_1X_BUILD)/run.log | tail -1)" = "BENCH PASS"

# The u_cfgram core reset case on 2.0's RTL
.PHONY: sim-cfgram-reset-2
sim-cfgram-reset-2:
	$(MAKE) --no-print-directory sim-cfgram-reset CFGRAM_DESIGN=design_2.json CFGRAM_BUILD=$(CURDIR)/build/sim/cfgram_reset_2
