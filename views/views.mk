# Hand-off views of the routed block and partition. VIEWS_TOP_RESULTS, VIEWS_CHAN_RESULTS and
# VIEWS_ABSTRACT point them at a copy of the results, and the flow is then left alone.
VIEWS = $(CURDIR)/build/views
VIEWS_TOP_RESULTS = $(TOP_RESULTS)
VIEWS_CHAN_RESULTS = $(CHAN_RESULTS)
VIEWS_ABSTRACT = $(ABSTRACT)
VIEWS_FROM_FLOW = $(and $(filter $(TOP_RESULTS),$(VIEWS_TOP_RESULTS)),$(filter $(CHAN_RESULTS),$(VIEWS_CHAN_RESULTS)),$(filter $(ABSTRACT),$(VIEWS_ABSTRACT)))
# Views of the flow's own results bring the flow up to date first. make signoff, whose flow is built, leaves that
# out (VIEWS_BUILD=), since the flow's finish step writes the GDS again while other steps read it.
VIEWS_BUILD = $(VIEWS_FROM_FLOW)
VIEW_MODES = func_a func_b shift
VIEW_ENV = FLOW_HOME=$(FLOW_HOME) TOP_RESULTS=$(VIEWS_TOP_RESULTS) CHAN_RESULTS=$(VIEWS_CHAN_RESULTS) \
  ABSTRACT=$(VIEWS_ABSTRACT) VIEWS=$(VIEWS)
VIEW_LOGS = $(VIEWS)/logs
VIEW_SLEWS = $(VIEWS)/slews
PYTHON_EXE ?= python3
# $(1) log, $(2) script: an openroad session whose output goes to its log, with the log's end shown on a failure
view_session = openroad -threads 2 -no_init -exit $(2) > $(VIEW_LOGS)/$(1).log 2>&1 || { tail -n 5 $(VIEW_LOGS)/$(1).log; false; }

# Sessions on the partition, $(1) corner. Its views are timed with the flow's constraints as the flow's own views
# are, and its clock slews measured with the driving cell that the flow gives every input.
chan_view = $(VIEW_ENV) VIEW_DESIGN=ubm_chan VIEW_CORNER=$(1) VIEW_DB=$(VIEWS_CHAN_RESULTS)/6_final.odb \
  VIEW_SPEF=$(VIEWS_CHAN_RESULTS)/6_final.spef MODE_SDC=$(CURDIR)/constraints/ubm_chan/flow.sdc \
  SLEWS=$(VIEW_SLEWS)/ubm_chan_$(1).txt
# Sessions on the top, $(1) mode, $(2) corner, $(3) SPEF
top_view = $(VIEW_ENV) VIEW_DESIGN=ubm_top VIEW_CORNER=$(2) VIEW_DB=$(VIEWS_TOP_RESULTS)/6_final.odb \
  VIEW_SPEF=$(3) MODE_SDC=$(CURDIR)/constraints/ubm_top/$(1).sdc SLEWS=$(VIEW_SLEWS)/ubm_top_$(1)_$(2).txt

# 1 writes the top's models with the constraints' driving cell left on the clock ports, which check-views must reject
VIEW_CLOCK_DRIVER = 0

.PHONY: check-views

# One corner to a session, since with several corners loaded the fast model takes the slow delays. Each model
# session follows its own session that measures the clock slews.
views: $(if $(VIEWS_BUILD),final-chan final-top)
	rm -rf $(VIEWS)
	mkdir -p $(VIEW_LOGS) $(VIEW_SLEWS)
	cp $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS)/ubm_top.gds
	cp $(VIEWS_CHAN_RESULTS)/6_final.gds $(VIEWS)/ubm_chan.gds
	cat $(VIEWS_CHAN_RESULTS)/6_final.v $(VIEWS_TOP_RESULTS)/6_final.v > $(VIEWS)/ubm_top.v
	cp $(VIEWS_CHAN_RESULTS)/6_final.spef $(VIEWS)/ubm_chan.spef
	cp $(VIEWS_ABSTRACT)/ubm_chan.lef $(VIEWS)/
	$(VIEW_ENV) $(call view_session,abstract,views/abstract.tcl)
	for corner in $(VIEW_CORNERS); do \
	  $(call chan_view,$${corner}) $(call view_session,slews_ubm_chan_$$corner,views/clock_slew.tcl) || exit 1; \
	  $(call chan_view,$${corner}) VIEW_LIBRARY=ubm_chan_$$corner VIEW_CLOCK_DRIVER=0 \
	    $(call view_session,model_ubm_chan_$$corner,views/model.tcl) || exit 1; \
	  $(VIEW_ENV) VIEW_CORNER=$$corner $(call view_session,extract_$$corner,views/extract.tcl) || exit 1; \
	  for mode in $(VIEW_MODES); do \
	    $(call top_view,$${mode},$${corner},$(VIEWS)/ubm_top_$$corner.spef) \
	      $(call view_session,slews_ubm_top_$${mode}_$$corner,views/clock_slew.tcl) || exit 1; \
	    $(call top_view,$${mode},$${corner},$(VIEWS)/ubm_top_$$corner.spef) VIEW_LIBRARY=ubm_top_$${mode}_$$corner \
	      VIEW_CLOCK_DRIVER=$(VIEW_CLOCK_DRIVER) $(call view_session,model_ubm_top_$${mode}_$$corner,views/model.tcl) || exit 1; \
	  done; \
	done
	for mode in $(VIEW_MODES); do cp constraints/ubm_top/$$mode.sdc $(VIEWS)/ubm_top_$$mode.sdc || exit 1; done
	$(VIEW_ENV) VIEW_CLOCK_DRIVER=$(VIEW_CLOCK_DRIVER) tclsh views/readme.tcl

# Each model read back beside its LEF against the routed level's port timing with the flow's SPEF, in its own
# mode and corner, with the clock slews that make views measured. VIEW_CHECKS pairs a model with the timing that
# it is held to, each named as the model file; a model held to another mode must fail (make check-views
# VIEW_CHECKS=ubm_top_func_b_slow:ubm_top_func_a_slow).
# The models' output tables put the port load at the driver and leave out the wire's resistance ahead of it,
# so outputs on long wires come out early: up to 20 ps on scan_out[4] to [7] (run top-11).
VIEW_TOLERANCE = 0.025
VIEW_CHECKS = $(foreach corner,$(VIEW_CORNERS),ubm_chan_$(corner):ubm_chan_$(corner)) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),ubm_top_$(mode)_$(corner):ubm_top_$(mode)_$(corner)))
# Named with views in one make, the check waits for it, since views empties the folder first
check-views: | $(filter views,$(MAKECMDGOALS))
	mkdir -p $(VIEWS)/check $(VIEW_LOGS)
	status=0; \
	$(PYTHON_EXE) views/gds.py $(VIEWS)/ubm_top.gds $(VIEWS)/ubm_chan.gds || status=1; \
	$(VIEW_ENV) VIEW_LEFS="$(VIEWS)/ubm_top.lef $(VIEWS)/ubm_chan.lef" \
	  $(call view_session,supply,views/supply.tcl) || status=1; \
	grep -h "POWER\|GROUND\|no macro" $(VIEW_LOGS)/supply.log; \
	for check in $(VIEW_CHECKS); do \
	  model=$${check%%:*}; timing=$${check#*:}; \
	  case $$timing in \
	    ubm_chan_*) design=ubm_chan; corner=$${timing#ubm_chan_}; setting="$(call chan_view,$${corner})";; \
	    ubm_top_*) design=ubm_top; corner=$${timing##*_}; mode=$${timing#ubm_top_}; mode=$${mode%_*}; \
	      setting="$(call top_view,$${mode},$${corner},$(VIEWS_TOP_RESULTS)/6_final.spef)";; \
	    *) echo "check-views: $$timing names no level"; status=1; continue;; \
	  esac; \
	  routed=$(VIEWS)/check/routed_$$timing.txt; \
	  rm -f $$routed; \
	  env $$setting PORT_TIMING=$$routed $(call view_session,routed_$$timing,views/port_timing.tcl) || status=1; \
	  $(VIEW_ENV) VIEW_DESIGN=$$design MODEL=$(VIEWS)/$$model.lib PORT_TIMING=$$routed VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
	    REPORT=$(VIEWS)/check/$${model}_against_$$timing.rpt \
	    $(call view_session,check_$${model}_against_$$timing,views/check.tcl) || status=1; \
	  tail -n 1 $(VIEWS)/check/$${model}_against_$$timing.rpt; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-views: FAIL"; else echo "check-views: pass"; fi; \
	exit $$status
