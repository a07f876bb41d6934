# Release 1.1: the driver warning, as a metal-only ECO on the routed release 1.0 top
#
# The 1.0 sources stay as they are. eco/release_1_1.patch holds the RTL, model and testbench change; make applies
# it to a copy of the project in build/eco/src, synthesizes the copy's top for sign-off's equivalence check, and
# runs eco/warning_eco.tcl on a copy of the routed 1.0 top as the flow variant "eco".

ECO = $(CURDIR)/build/eco
ECO_COPY = $(ECO)/src
ECO_PATCH = eco/release_1_1.patch
ECO_VARIANT = eco
ECO_RESULTS = $(BUILD)/ubm_top/results/ihp-sg13g2/ubm_top/$(ECO_VARIANT)
ECO_START = $(ECO_RESULTS)/6_0_start.odb
ECO_TOP = flock $(BUILD)/ubm_top.lock $(ORFS) -f $(SOURCES)/flow/stages.mk $(TOP_SETUP) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SCRIPT = flock $(BUILD)/ubm_top.lock $(ORFS) $(TOP_SETUP) FLOW_VARIANT=$(ECO_VARIANT) run
ECO_SYNTH = flock $(BUILD)/ubm_top_eco.lock $(ORFS) -f $(ECO_COPY)/flow/stages.mk \
  DESIGN_CONFIG=$(ECO_COPY)/flow/ubm_top/config.mk WORK_HOME=$(BUILD)/ubm_top_eco
ECO_SYNTH_RESULTS = $(BUILD)/ubm_top_eco/results/ihp-sg13g2/ubm_top/base
# Spare inverters whose inputs join the warning pin's net beside its port buffer, for the antenna ratio
export ECO_ANTENNA_GATES ?= sg13g2_inv_2 sg13g2_inv_2
# The port register's clock leaf: within 0.3 ns of the mean register arrival, near 0.15 ns ahead of it for the
# input's hold, and at most 400 um from the register
export ECO_CLOCK_BAND ?= 0.3
export ECO_CLOCK_LEAD ?= 0.15
export ECO_CLOCK_REACH ?= 400
# Schedulers whose reject inputs move to a spare mux beside them
export ECO_MUX_SCHEDULERS ?= 2 3
# Inverting spares, in pairs, that delay the warning register's input for hold at the fast corner
export ECO_HOLD_STAGES ?= sg13g2_a21oi_1 sg13g2_o21ai_1
export ECO_NEAR ?= 100
export ECO_ANTENNA_ROUNDS ?= 3

.PHONY: eco-sources eco-synth eco-route eco-final eco-paths eco-sims eco-checks

# Patched copy
# Built in a staging folder and mirrored by checksum, so that a file's date changes only with its content
eco-sources:
	rm -rf $(ECO)/stage
	mkdir -p $(ECO)/stage $(ECO_COPY)
	git ls-files -z | rsync -r0 --files-from=- ./ $(ECO)/stage/
	patch -d $(ECO)/stage -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	cd $(ECO)/stage && python3 tests/make_cases.py > /dev/null
	rsync -rc --delete $(ECO)/stage/ $(ECO_COPY)/
	rm -rf $(ECO)/stage

# Synthesized 1.1 top, for sign-off's equivalence check against the ECO database. make signoff builds the
# partition's views first and runs this with ECO_BASE_BUILD=, because the flow's finish step merges the partition's
# GDS again, even when it is up to date, while the partition's sign-off reads it.
ECO_BASE_BUILD = 1
eco-synth: eco-sources $(if $(ECO_BASE_BUILD),abstract-chan)
	$(ECO_SYNTH) synth

# The released database, its constraints and extraction
$(ECO_START): $(TOP_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(TOP_RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_start.spef
	cp $< $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START) eco/warning_eco.tcl eco/reject_gates.tcl
	rm -f $@
	$(ECO_SCRIPT) RUN_SCRIPT=$(CURDIR)/eco/warning_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

eco-route: $(ECO_RESULTS)/6_1_fill.odb

# Final report, extraction and GDS of the variant, as for any routed database
eco-final: eco-route
	$(ECO_TOP) do-6_report do-gds

# Paths into the reject terms and from the warning pin, before and after, at both corners in every mode, with
# sign-off's extraction of each corner
PATH_LIBS_slow = $(CHECK_SLOW) $(ABSTRACT)/ubm_chan_slow.lib
PATH_LIBS_fast = $(CHECK_FAST) $(ABSTRACT)/ubm_chan_fast.lib
PATH_SPEF_slow = slow_1p08V_125C.spef
PATH_SPEF_fast = fast_1p32V_m40C.spef
eco-paths:
	mkdir -p $(ECO)/paths
	for release in 1_0:ubm_top 1_1:ubm_top_eco; do \
	  for mode in $(VIEW_MODES); do \
	    for corner in slow fast; do \
	      signoff_out=build/signoff/$${release#*:}; \
	      ODB=$$signoff_out/layout/final.odb SDC=$(CURDIR)/constraints/ubm_top/$$mode.sdc CORNER=$$corner \
	        SPEF=$$signoff_out/parasitics/$$( [ $$corner = slow ] && echo $(PATH_SPEF_slow) || echo $(PATH_SPEF_fast) ) \
	        LIBERTY="$$( [ $$corner = slow ] && echo '$(PATH_LIBS_slow)' || echo '$(PATH_LIBS_fast)' )" \
	        REPORT=$(ECO)/paths/$${release%%:*}_$${mode}_$$corner.txt \
	        openroad -no_init -threads 4 -exit eco/report_paths.tcl > $(ECO)/paths/$${release%%:*}_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 5 $(ECO)/paths/$${release%%:*}_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	  done; \
	done
	cat $(ECO)/paths/*.txt

# The project's own simulations on the ECO database, from the patched copy, whose cases and benches are 1.1's
ECO_SIMS ?= sim-xcheck sim-aba sim-latency sim-scan
eco-sims:
	status=0; \
	for target in $(ECO_SIMS); do \
	  $(MAKE) -C $(ECO_COPY) --no-print-directory $$target NETLIST=$(ECO_RESULTS)/6_final.odb \
	    CHAN_NETLIST=$(CHAN_RESULTS)/6_final.odb SIM_BUILD=$(ECO)/sim || status=1; \
	done; \
	exit $$status

# The project's own checks on the ECO database, beside the released partition
ECO_CHECKS ?= check-flat-timing check-clocks check-sizes
eco-checks:
	status=0; \
	for target in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$target TOP_RESULTS=$(ECO_RESULTS) CHECK_SIGNOFF_TOP=build/signoff/ubm_top_eco \
	    CHECK_OUT=$(ECO)/checks || status=1; \
	done; \
	exit $$status

# Release 1.1's hand-off views: the top's from the ECO database, the partition's as released
.PHONY: eco-views
eco-views:
	$(MAKE) --no-print-directory views check-views VIEWS=$(ECO)/views VIEWS_TOP_RESULTS=$(ECO_RESULTS)

# The kit's antenna deck on the ECO's GDS, which sign-off's DRC leaves out; any marker fails
ECO_ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ECO_ANTENNA_GDS ?= $(ECO_RESULTS)/6_final.gds
ECO_ANTENNA_OUT ?= $(ECO)/antenna
.PHONY: eco-antenna-deck
eco-antenna-deck:
	mkdir -p $(ECO_ANTENNA_OUT)
	rm -f $(ECO_ANTENNA_OUT)/antenna.lyrdb
	klayout -b -r $(ECO_ANTENNA_DECK) -rd input=$(ECO_ANTENNA_GDS) -rd topcell=ubm_top -rd threads=4 \
	  -rd report=$(ECO_ANTENNA_OUT)/antenna.lyrdb > $(ECO_ANTENNA_OUT)/antenna.log 2>&1 \
	  || { tail -n 5 $(ECO_ANTENNA_OUT)/antenna.log; false; }
	$(PYTHON_EXE) eco/markers.py $(ECO_ANTENNA_OUT)/antenna.lyrdb
