# The project's own simulations, in Icarus. Each takes NETLIST= (a netlist or a .odb of ubm_top or ubm_chan; without
# it, the RTL), LEVEL= to name the netlist's level, and CHAN_NETLIST= for the partitions under a top netlist.
# SIM_BUILD= moves the output folder, SIM_JOBS= sets the simulations run at once and SIM_PLUSARGS= adds plusargs.

SIM_PYTHON ?= python3
SIM_TIMEOUT ?= 3600
SIM_BUILD ?= build/sim
SIM_JOBS ?= 2
SIM_PLUSARGS ?=
SIM_ARGS = $(if $(NETLIST),--netlist $(NETLIST)) $(if $(LEVEL),--level $(LEVEL)) \
  $(if $(CHAN_NETLIST),--chan-netlist $(CHAN_NETLIST)) --timeout $(SIM_TIMEOUT) --jobs $(SIM_JOBS) \
  --build $(SIM_BUILD) $(foreach plusarg,$(SIM_PLUSARGS),--plusarg=$(plusarg))

.PHONY: sim-xcheck sim-aba sim-latency sim-scan

sim-xcheck:
	$(SIM_PYTHON) sim/run_sim.py xcheck $(SIM_ARGS)

sim-aba:
	$(SIM_PYTHON) sim/run_sim.py aba $(SIM_ARGS)

sim-latency:
	$(SIM_PYTHON) sim/run_sim.py latency $(SIM_ARGS)

sim-scan:
	$(SIM_PYTHON) sim/run_sim.py scan $(SIM_ARGS)

# Core resets against a configuration write on one partition, in Verilator with a model of u_cfgram's macro that
# takes its enables a setup time before the edge. CFGRAM_DESIGN=design_2.json runs it on 2.0's RTL.
CFGRAM_DESIGN ?= design.json
CFGRAM_BUILD ?= $(CURDIR)/build/sim/cfgram_reset
CFGRAM_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CFGRAM_DESIGN)'))['files']))")
CFGRAM_SRAMS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)

.PHONY: sim-cfgram-reset
sim-cfgram-reset:
	rm -rf $(CFGRAM_BUILD)
	mkdir -p $(CFGRAM_BUILD)
	test -n "$(CFGRAM_FILES)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module ubm_sim_cfgram_reset -j 3 --Mdir $(CFGRAM_BUILD)/obj -o bench \
	  sim/kit_cells.sv $(CFGRAM_SRAMS) sim/ubm_sim_cfgram_macro.sv $(CFGRAM_FILES) sim/ubm_sim_cfgram_reset.sv \
	  > $(CFGRAM_BUILD)/build.log 2>&1 || { tail -20 $(CFGRAM_BUILD)/build.log; echo "CFGRAM RESET FAIL: no build"; exit 1; }
	timeout 300 $(CFGRAM_BUILD)/obj/bench $(SIM_PLUSARGS) > $(CFGRAM_BUILD)/run.log 2>&1 || \
	  echo "CFGRAM RESET FAIL: bench exit status $$?" >> $(CFGRAM_BUILD)/run.log
	grep -v "^- " $(CFGRAM_BUILD)/run.log | tail -12
	test "$$(grep -E '^CFGRAM RESET (PASS|FAIL)' $(CFGRAM_BUILD)/run.log | tail -1)" = "CFGRAM RESET PASS"
