# Vashkari-UBM build: ubm_chan is hardened once, ubm_top places it four times

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build/flow
SOURCES := $(BUILD)/src
# The flow's own makefile runs one job at a time, whatever -j this one has
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile
CHAN_SETUP = DESIGN_CONFIG=$(SOURCES)/flow/ubm_chan/config.mk WORK_HOME=$(BUILD)/ubm_chan
TOP_SETUP = DESIGN_CONFIG=$(SOURCES)/flow/ubm_top/config.mk WORK_HOME=$(BUILD)/ubm_top

# One flow at a time in each level's folder, whoever starts it. Stages read
# stages.mk for their settings; scripts on a finished stage don't, so that a
# setting given for one script (CORNERS for a view) never looks like a change.
CHAN = flock $(BUILD)/ubm_chan.lock $(ORFS) -f $(SOURCES)/flow/stages.mk $(CHAN_SETUP)
TOP = flock $(BUILD)/ubm_top.lock $(ORFS) -f $(SOURCES)/flow/stages.mk $(TOP_SETUP)
CHAN_SCRIPT = flock $(BUILD)/ubm_chan.lock $(ORFS) $(CHAN_SETUP) run
TOP_SCRIPT = flock $(BUILD)/ubm_top.lock $(ORFS) $(TOP_SETUP) run
CHAN_RESULTS = $(BUILD)/ubm_chan/results/ihp-sg13g2/ubm_chan/base
TOP_RESULTS = $(BUILD)/ubm_top/results/ihp-sg13g2/ubm_top/base
ABSTRACT = $(BUILD)/ubm_chan/abstract
VIEW_CORNERS = slow fast typ

.PHONY: sources synth-chan place-chan abstract-chan cts-chan route-chan final-chan \
  synth-top place-top cts-top route-top final-top ci-flow check-floorplan pictures

# The flow reads a checksum mirror of the sources, so a stage sees a changed
# date only where the content changed
sources:
	@mkdir -p $(SOURCES)
	rsync -rc --delete rtl constraints flow $(SOURCES)/

# Partition
synth-chan: sources
	$(CHAN) synth

place-chan: sources
	$(CHAN) place

cts-chan: sources
	$(CHAN) cts

route-chan: sources
	$(CHAN) route

final-chan: sources
	$(CHAN) finish

# Views of the partition for the top, one session per corner, since with several corners loaded the fast view
# takes the slow delays. They come from the routed partition, with its extracted delays and its tree's insertion;
# CI, which does not route, takes them from the placed one (ABSTRACT_SOURCE=3_place). Each file is copied only
# when its content changed, so the top reruns only then.
export ABSTRACT_SOURCE ?= 6_final
abstract-chan: sources
	$(MAKE) --no-print-directory $(if $(filter 6_final,$(ABSTRACT_SOURCE)),final-chan,place-chan)
	$(MAKE) --no-print-directory $(ABSTRACT)/.written

$(ABSTRACT)/.written: $(CHAN_RESULTS)/$(ABSTRACT_SOURCE).odb $(SOURCES)/flow/scripts/abstract.tcl
	rm -rf $(ABSTRACT)/new
	for corner in $(VIEW_CORNERS); do \
	  $(CHAN_SCRIPT) RUN_SCRIPT=$(SOURCES)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner VIEW_DIR=$(ABSTRACT)/new || exit 1; \
	done
	rsync -rc $(ABSTRACT)/new/ $(ABSTRACT)/
	echo $(ABSTRACT_SOURCE) > $@

# Top
synth-top: sources abstract-chan
	$(TOP) synth

place-top: sources abstract-chan
	$(TOP) place

cts-top: sources abstract-chan
	$(TOP) cts

route-top: sources abstract-chan
	$(TOP) route

final-top: sources abstract-chan
	$(TOP) finish

# CI: the partition through placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply
ci-flow: place-chan
	$(CHAN_SCRIPT) RUN_SCRIPT=$(SOURCES)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

# Placed levels against the floorplan and scan targets
check-floorplan: place-chan
	$(CHAN_SCRIPT) RUN_SCRIPT=$(SOURCES)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	  $(TOP_SCRIPT) RUN_SCRIPT=$(SOURCES)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan; \
	fi

# Pictures of the placed levels
pictures: sources
	$(CHAN_SCRIPT) RUN_SCRIPT=$(SOURCES)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture PICTURE=$(BUILD)/ubm_chan.png
	if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	  $(TOP_SCRIPT) RUN_SCRIPT=$(SOURCES)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture PICTURE=$(BUILD)/ubm_top.png; \
	fi

include sim/sim.mk
include checks/checks.mk
include checks/fingerprint.mk

# Continuous integration, the command that .ci/run calls: sources and bench with
# mutants and coverage at both levels, the partition through placement with its checks, and
# the early sign-off of each level. signoff returns non-zero on a failure.
SIGNOFF_CORES ?= 8
CI = $(CURDIR)/build/ci

.PHONY: ci ci-function ci-early ci-eco signoff views

ci ci-early: ABSTRACT_SOURCE = 3_place
ci: ci-function ci-flow check-floorplan ci-early ci-eco
	@echo "ci: function, flow through placement, floorplan, early sign-off and release 1.1's bench passed"

# Coverage joined at RTL freeze
ci-function:
	signoff run signoff/ubm_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI)/ubm_top
	signoff run signoff/ubm_chan.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI)/ubm_chan

# Release 1.1: the patched copy's lock, design and bench
ci-eco:
	$(MAKE) --no-print-directory eco-sources
	signoff run signoff/ubm_top_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI)/ubm_top_eco

# The top is not placed in CI, so its early run reads the synthesized netlist
ci-early: place-chan synth-top
	signoff run signoff/ubm_chan.toml --early $(CHAN_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out $(CI)/ubm_chan.early
	signoff run signoff/ubm_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) --out $(CI)/ubm_top.early

# Every level from a clean checkout to GDS, then the sign-off command on each level, the project's own
# simulations on the final netlists and its own checks. Release 1.1 follows once the rebuilt 1.0 matches its
# fingerprint: the patched copy, its synthesis, the ECO on the routed top, its sign-off, and the same simulations
# and checks on the ECO database. A difference from the fingerprint stops release 1.1. The steps run four at a
# time where their inputs allow, each whatever the others gave; a failed step is noted in build/signoff/failed and
# fails the target. It takes hours.
SIGNOFF_FAILED = $(CURDIR)/build/signoff/failed
SIGNOFF_STEPS = signoff-chan eco-database sims-1.0 signoff-top signoff-eco checks-1.0 antenna-1.1 sims-1.1 checks-1.1 \
  paths-1.1
.PHONY: $(SIGNOFF_STEPS)

signoff: final-chan final-top
	mkdir -p build/signoff
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -j4 -O $(SIGNOFF_STEPS)
	if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed steps: $$(cat $(SIGNOFF_FAILED))"; exit 1; fi
	echo "signoff: every step passed"

# $(1) step name, $(2) command
signoff_step = $(2) || echo $(1) >> $(SIGNOFF_FAILED)

signoff-chan:
	$(call signoff_step,$@,signoff run signoff/ubm_chan.toml -j $(SIGNOFF_CORES) --out build/signoff/ubm_chan)

# The top's sign-off reads the partition's (its levels, LVS and power checks), so it waits for it
signoff-top: signoff-chan
	$(call signoff_step,$@,signoff run signoff/ubm_top.toml -j $(SIGNOFF_CORES) --out build/signoff/ubm_top)

sims-1.0:
	for target in sim-xcheck sim-aba sim-latency sim-scan; do \
	  $(call signoff_step,$@ $$target,$(MAKE) --no-print-directory $$target NETLIST=$(TOP_RESULTS)/6_final.odb \
	    CHAN_NETLIST=$(CHAN_RESULTS)/6_final.odb); \
	done

checks-1.0: signoff-chan signoff-top
	for target in check-flat-timing check-clocks check-sizes; do \
	  $(call signoff_step,$@ $$target,$(MAKE) --no-print-directory $$target); \
	done

eco-database:
	if $(MAKE) --no-print-directory check-fingerprint; then \
	  $(call signoff_step,$@,$(MAKE) --no-print-directory eco-synth eco-final); \
	else \
	  echo "signoff: the rebuilt release 1.0 differs from its fingerprint, so release 1.1 is not built"; \
	  echo "$@ fingerprint" >> $(SIGNOFF_FAILED); \
	fi

signoff-eco: eco-database signoff-chan
	$(call signoff_step,$@,signoff run signoff/ubm_top_eco.toml -j $(SIGNOFF_CORES) --out build/signoff/ubm_top_eco)

sims-1.1: eco-database
	$(call signoff_step,$@,$(MAKE) --no-print-directory eco-sims)

checks-1.1: signoff-chan signoff-eco
	$(call signoff_step,$@,$(MAKE) --no-print-directory eco-checks)

paths-1.1: signoff-top signoff-eco
	$(call signoff_step,$@,$(MAKE) --no-print-directory eco-paths)

antenna-1.1: eco-database
	$(call signoff_step,$@,$(MAKE) --no-print-directory eco-antenna-deck)

# The DRC deck with the kit's extra rules, which sign-off leaves out at this size. Each level's configuration is
# copied with extra_rules on and the time-outs six times longer, since the top takes about three hours.
DRC_EXTRA_LEVELS = ubm_chan ubm_top
DRC_EXTRA = $(CURDIR)/build/drc-extra
.PHONY: drc-extra
drc-extra:
	mkdir -p $(DRC_EXTRA)
	status=0; \
	for level in $(DRC_EXTRA_LEVELS); do \
	  sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '1a patience = 6' signoff/$$level.toml \
	    > $(DRC_EXTRA)/$$level.toml; \
	  grep -q '^extra_rules = true$$' $(DRC_EXTRA)/$$level.toml || { echo "$$level: no extra_rules line"; status=1; continue; }; \
	  signoff run $(DRC_EXTRA)/$$level.toml --only drc -j 4 --out $(DRC_EXTRA)/$$level || status=1; \
	done; \
	exit $$status

# Hand-off views of the routed block and partition. VIEWS_TOP_RESULTS, VIEWS_CHAN_RESULTS and
# VIEWS_ABSTRACT point them at a copy of the results, and the flow is then left alone.
VIEWS = $(CURDIR)/build/views
VIEWS_TOP_RESULTS = $(TOP_RESULTS)
VIEWS_CHAN_RESULTS = $(CHAN_RESULTS)
VIEWS_ABSTRACT = $(ABSTRACT)
VIEWS_FROM_FLOW = $(and $(filter $(TOP_RESULTS),$(VIEWS_TOP_RESULTS)),$(filter $(CHAN_RESULTS),$(VIEWS_CHAN_RESULTS)),$(filter $(ABSTRACT),$(VIEWS_ABSTRACT)))
VIEW_MODES = func_a func_b shift
VIEW_ENV = FLOW_HOME=$(FLOW_HOME) TOP_RESULTS=$(VIEWS_TOP_RESULTS) CHAN_RESULTS=$(VIEWS_CHAN_RESULTS) \
  ABSTRACT=$(VIEWS_ABSTRACT) VIEWS=$(VIEWS)
VIEW_LOGS = $(VIEWS)/logs
PYTHON_EXE ?= python3
# $(1) log, $(2) script: an openroad session whose output goes to its log, with the log's end shown on a failure
view_session = openroad -threads 2 -no_init -exit $(2) > $(VIEW_LOGS)/$(1).log 2>&1 || { tail -n 5 $(VIEW_LOGS)/$(1).log; false; }

.PHONY: check-views

# One corner to a session, since with several corners loaded the fast model takes the slow delays
views: $(if $(VIEWS_FROM_FLOW),final-chan final-top)
	rm -rf $(VIEWS)
	mkdir -p $(VIEW_LOGS)
	cp $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS)/ubm_top.gds
	cp $(VIEWS_CHAN_RESULTS)/6_final.gds $(VIEWS)/ubm_chan.gds
	cat $(VIEWS_CHAN_RESULTS)/6_final.v $(VIEWS_TOP_RESULTS)/6_final.v > $(VIEWS)/ubm_top.v
	cp $(VIEWS_CHAN_RESULTS)/6_final.spef $(VIEWS)/ubm_chan.spef
	cp $(VIEWS_ABSTRACT)/ubm_chan.lef $(VIEWS)/
	for corner in $(VIEW_CORNERS); do cp $(VIEWS_ABSTRACT)/ubm_chan_$$corner.lib $(VIEWS)/ || exit 1; done
	$(VIEW_ENV) $(call view_session,abstract,views/abstract.tcl)
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_ENV) VIEW_CORNER=$$corner $(call view_session,extract_$$corner,views/extract.tcl) || exit 1; \
	  for mode in $(VIEW_MODES); do \
	    $(VIEW_ENV) VIEW_CORNER=$$corner VIEW_MODE=$$mode MODE_SDC=$(CURDIR)/constraints/ubm_top/$$mode.sdc \
	      $(call view_session,model_$${mode}_$$corner,views/model.tcl) || exit 1; \
	  done; \
	done
	for mode in $(VIEW_MODES); do cp constraints/ubm_top/$$mode.sdc $(VIEWS)/ubm_top_$$mode.sdc || exit 1; done
	$(VIEW_ENV) tclsh views/readme.tcl

# Each model read back beside the LEF against the routed block's port timing with the flow's SPEF, in its
# own mode and corner. VIEW_CHECKS pairs a model with the timing that it is held to, each as mode_corner;
# a model held to another mode must fail (make check-views VIEW_CHECKS=func_b_slow:func_a_slow).
# The models' output tables put the port load at the driver and leave out the wire's resistance ahead of it,
# so outputs on long wires come out early: up to 20 ps on scan_out[4] to [7] (run top-11).
VIEW_TOLERANCE = 0.025
VIEW_CHECKS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner):$(mode)_$(corner)))
check-views:
	mkdir -p $(VIEWS)/check $(VIEW_LOGS)
	status=0; \
	$(PYTHON_EXE) views/gds.py $(VIEWS)/ubm_top.gds $(VIEWS)/ubm_chan.gds || status=1; \
	$(VIEW_ENV) VIEW_LEFS="$(VIEWS)/ubm_top.lef $(VIEWS)/ubm_chan.lef" \
	  $(call view_session,supply,views/supply.tcl) || status=1; \
	grep -h "POWER\|GROUND\|no macro" $(VIEW_LOGS)/supply.log; \
	for check in $(VIEW_CHECKS); do \
	  model=$${check%%:*}; timing=$${check#*:}; \
	  routed=$(VIEWS)/check/routed_$$timing.txt; \
	  rm -f $$routed; \
	  $(VIEW_ENV) VIEW_CORNER=$${timing##*_} MODE_SDC=$(CURDIR)/constraints/ubm_top/$${timing%_*}.sdc PORT_TIMING=$$routed \
	    $(call view_session,routed_$$timing,views/port_timing.tcl) || status=1; \
	  $(VIEW_ENV) MODEL=$(VIEWS)/ubm_top_$$model.lib PORT_TIMING=$$routed VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
	    REPORT=$(VIEWS)/check/$${model}_against_$$timing.rpt \
	    $(call view_session,check_$${model}_against_$$timing,views/check.tcl) || status=1; \
	  tail -n 1 $(VIEWS)/check/$${model}_against_$$timing.rpt; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-views: FAIL"; else echo "check-views: pass"; fi; \
	exit $$status

# Picture of the routed partition for the README, drawn from its GDS
runs/ubm_chan_routed.png: $(CHAN_RESULTS)/6_final.gds flow/scripts/picture_gds.py
	klayout -zz -r flow/scripts/picture_gds.py -rd gds=$< -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd png=$@

# Same for the routed top, partitions reduced to outlines and macros
runs/ubm_top_routed.png: $(TOP_RESULTS)/6_final.gds flow/scripts/picture_top.py
	klayout -zz -r flow/scripts/picture_top.py -rd gds=$< -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd png=$@
include tests/mutant_equiv/mutant_equiv.mk
include eco/eco.mk
