# The project's own simulations, in Icarus. Each takes NETLIST= (a netlist or a .odb of ubm_top or ubm_chan; without
# it, the RTL), LEVEL= to name the netlist's level, and CHAN_NETLIST= for the partitions under a top netlist.

SIM_PYTHON ?= python3
SIM_TIMEOUT ?= 3600
SIM_ARGS = $(if $(NETLIST),--netlist $(NETLIST)) $(if $(LEVEL),--level $(LEVEL)) \
  $(if $(CHAN_NETLIST),--chan-netlist $(CHAN_NETLIST)) --timeout $(SIM_TIMEOUT) --jobs 4

.PHONY: sim-xcheck sim-aba sim-latency sim-scan

sim-xcheck:
	$(SIM_PYTHON) sim/run_sim.py xcheck $(SIM_ARGS)

sim-aba:
	$(SIM_PYTHON) sim/run_sim.py aba $(SIM_ARGS)

sim-latency:
	$(SIM_PYTHON) sim/run_sim.py latency $(SIM_ARGS)

sim-scan:
	$(SIM_PYTHON) sim/run_sim.py scan $(SIM_ARGS)
