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
