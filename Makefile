# Vashkari-UBM build: ubm_chan is hardened once, ubm_top places it four times

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build/flow
SOURCES := $(BUILD)/src
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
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

# Views of the placed partition for the top, one session per corner. Each file
# is copied only when its content changed, so the top reruns only then.
abstract-chan: place-chan
	$(MAKE) --no-print-directory $(ABSTRACT)/.written

$(ABSTRACT)/.written: $(CHAN_RESULTS)/3_place.odb $(SOURCES)/flow/scripts/abstract.tcl
	for corner in $(VIEW_CORNERS); do \
	  $(CHAN_SCRIPT) RUN_SCRIPT=$(SOURCES)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner VIEW_DIR=$(ABSTRACT)/new || exit 1; \
	done
	rsync -rc $(ABSTRACT)/new/ $(ABSTRACT)/
	touch $@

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
