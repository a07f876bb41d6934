# Release 2.0: the 1.x flow, settings and hook scripts on 2.0's sources, in build/flow2

BUILD_2 := $(CURDIR)/build/flow2
SOURCES_2 := $(BUILD_2)/src
CHAN_RESULTS_2 = $(BUILD_2)/ubm_chan/results/ihp-sg13g2/ubm_chan/base
TOP_RESULTS_2 = $(BUILD_2)/ubm_top/results/ihp-sg13g2/ubm_top/base
ABSTRACT_2 = $(BUILD_2)/ubm_chan/abstract

# File lists
# A 2.0 unit is the file of the same name under rtl2/ (constraints2/), which takes the 1.x file's place. Files
# under rtl2/ with no 1.x namesake come after the list.
release_2_twin = $(firstword $(wildcard $(patsubst rtl/%,rtl2/%,$(patsubst constraints/%,constraints2/%,$(1)))) $(1))
release_2_files = $(foreach file,$(1),$(call release_2_twin,$(file))) \
  $(filter-out $(patsubst rtl/%,rtl2/%,$(1)),$(sort $(wildcard $(addsuffix *.sv,$(patsubst rtl/%,rtl2/%,$(sort $(dir $(1))))))))
CHAN_FILES_1 = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/chan/*.sv))
TOP_FILES_1 = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
CHAN_FILES_2 = $(call release_2_files,$(CHAN_FILES_1))
TOP_FILES_2 = $(call release_2_files,$(TOP_FILES_1))

# 2.0 derives its partition outline again from its own cells
CHAN_SETUP_2 = DESIGN_CONFIG=$(SOURCES_2)/flow/ubm_chan/config.mk WORK_HOME=$(BUILD_2)/ubm_chan PARTITION_CORE_HEIGHT= \
  VERILOG_FILES="$(addprefix $(SOURCES_2)/,$(CHAN_FILES_2))" \
  SDC_FILE=$(SOURCES_2)/$(call release_2_twin,constraints/ubm_chan/flow.sdc)
TOP_SETUP_2 = DESIGN_CONFIG=$(SOURCES_2)/flow/ubm_top/config.mk WORK_HOME=$(BUILD_2)/ubm_top \
  VERILOG_FILES="$(addprefix $(SOURCES_2)/,$(TOP_FILES_2))" \
  SDC_FILE=$(SOURCES_2)/$(call release_2_twin,constraints/ubm_top/flow.sdc)
CHAN_2 = flock $(BUILD_2)/ubm_chan.lock $(ORFS) -f $(SOURCES_2)/flow/stages.mk $(CHAN_SETUP_2)
TOP_2 = flock $(BUILD_2)/ubm_top.lock $(ORFS) -f $(SOURCES_2)/flow/stages.mk $(TOP_SETUP_2)
CHAN_SCRIPT_2 = flock $(BUILD_2)/ubm_chan.lock $(ORFS) $(CHAN_SETUP_2) run

.PHONY: sources-2 synth-chan-2 place-chan-2 abstract-chan-2 cts-chan-2 route-chan-2 final-chan-2 \
  synth-top-2 place-top-2 cts-top-2 route-top-2 final-top-2 files-2

sources-2:
	@mkdir -p $(SOURCES_2)
	rsync -rc --delete rtl $(wildcard rtl2) constraints $(wildcard constraints2) flow $(SOURCES_2)/

files-2:
	@echo "ubm_chan: $(CHAN_FILES_2)"
	@echo "ubm_top: $(TOP_FILES_2)"
	@echo "constraints: $(call release_2_twin,constraints/ubm_chan/flow.sdc) $(call release_2_twin,constraints/ubm_top/flow.sdc)"

# Partition
synth-chan-2: sources-2
	$(CHAN_2) synth

place-chan-2: sources-2
	$(CHAN_2) place

cts-chan-2: sources-2
	$(CHAN_2) cts

route-chan-2: sources-2
	$(CHAN_2) route

final-chan-2: sources-2
	$(CHAN_2) finish

# Views of the partition for the top, as for 1.x, from the placed partition unless ABSTRACT_SOURCE_2=6_final.
# A change of source rewrites them even where the marker is newer than the database.
export ABSTRACT_SOURCE_2 ?= 3_place
ABSTRACT_STALE_2 = $(filter-out $(ABSTRACT_SOURCE_2),$(file <$(ABSTRACT_2)/.written))
abstract-chan-2: sources-2
	$(MAKE) --no-print-directory $(if $(filter 6_final,$(ABSTRACT_SOURCE_2)),final-chan-2,place-chan-2)
	$(MAKE) --no-print-directory $(ABSTRACT_2)/.written

$(ABSTRACT_2)/.written: $(CHAN_RESULTS_2)/$(ABSTRACT_SOURCE_2).odb $(SOURCES_2)/flow/scripts/abstract.tcl \
  $(if $(ABSTRACT_STALE_2),FORCE)
	rm -rf $(ABSTRACT_2)/new
	for corner in $(VIEW_CORNERS); do \
	  $(CHAN_SCRIPT_2) RUN_SCRIPT=$(SOURCES_2)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_SOURCE=$(ABSTRACT_SOURCE_2) CORNERS=$$corner VIEW_DIR=$(ABSTRACT_2)/new || exit 1; \
	done
	rsync -rc $(ABSTRACT_2)/new/ $(ABSTRACT_2)/
	echo $(ABSTRACT_SOURCE_2) > $@

.PHONY: FORCE
FORCE:

# Top, on the views of the 2.0 partition
synth-top-2: sources-2 abstract-chan-2
	$(TOP_2) synth

place-top-2: sources-2 abstract-chan-2
	$(TOP_2) place

cts-top-2: sources-2 abstract-chan-2
	$(TOP_2) cts

route-top-2: sources-2 abstract-chan-2
	$(TOP_2) route

final-top-2: sources-2 abstract-chan-2
	$(TOP_2) finish

# Sign-off's design files of 2.0, written from the 1.x ones and the folders
.PHONY: designs-2 check-designs-2
designs-2:
	python3 designs/release_2.py

check-designs-2:
	python3 designs/release_2.py --check

# Release 1.x keeps its bytes while 2.0 is built beside it
.PHONY: check-release-1
check-release-1:
	python3 checks/release_1_hashes.py --check

# CI for 2.0: lock, design, bench, mutants and coverage at both levels, and the early sign-off of the placed
# partition and of the top's netlist
.PHONY: ci-function-2 ci-early-2
ci-function-2:
	signoff run signoff/ubm_top_2.toml -D build=$(BUILD_2) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI)/ubm_top_2
	signoff run signoff/ubm_chan_2.toml -D build=$(BUILD_2) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI)/ubm_chan_2

# synth-top-2 places the partition for its views within its own step, so the chain holds one job slot
ci-early-2: ABSTRACT_SOURCE_2 = 3_place
ci-early-2: synth-top-2
	signoff run signoff/ubm_chan_2.toml -D build=$(BUILD_2) --early $(CHAN_RESULTS_2)/3_place.odb -j $(SIGNOFF_CORES) --out $(CI)/ubm_chan_2.early
	signoff run signoff/ubm_top_2.toml -D build=$(BUILD_2) --early $(TOP_RESULTS_2)/1_2_yosys.v -j $(SIGNOFF_CORES) --out $(CI)/ubm_top_2.early
