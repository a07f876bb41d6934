# Read after the ORFS Makefile: each stage also depends on the settings and hook
# scripts that it reads. A stage's settings file is rewritten only when one of
# its values changes, and the sources are a checksum mirror, so a stage reruns
# only when the content of its inputs changes.

SETTINGS_DIR = $(OBJECTS_DIR)/settings
define newline


endef

# $(1) stage, $(2) variables it reads; an unset one is left out, so that a setting
# of one level only leaves the other level's stages alone
define stage_settings
$(shell mkdir -p $(SETTINGS_DIR))
$(file >$(SETTINGS_DIR)/$(1).new,$(foreach var,$(2),$(if $($(var)),$(var)=$($(var))$(newline))))
$(shell cmp -s $(SETTINGS_DIR)/$(1).new $(SETTINGS_DIR)/$(1) || cp $(SETTINGS_DIR)/$(1).new $(SETTINGS_DIR)/$(1))
endef

SYNTH_SETTINGS = DESIGN_NAME VERILOG_FILES SDC_FILE CORNERS LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES \
  ADDITIONAL_LEFS DONT_USE_CELLS SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE \
  SYNTH_BLACKBOXES SYNTH_MEMORY_MAX_BITS ABC_AREA
FLOORPLAN_SETTINGS = PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL MAKE_TRACKS FASTROUTE_TCL REMOVE_ABC_BUFFERS \
  PARTITION_UTILIZATION PLACED_AREA_GROWTH PARTITION_MARGIN MACRO_CHANNEL MACRO_GAP BLOCK_SPACING \
  NORTH_MARGIN STRIP_HEIGHT MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_MAP SCAN_EXCLUDE SCAN_ENABLE
MACRO_SETTINGS = MACRO_PLACEMENT_TCL MACRO_HALO MACRO_CHANNEL MACRO_GAP NORTH_MARGIN BLOCK_SPACING
PDN_SETTINGS = PDN_TCL
PLACE_SETTINGS = MACRO_HALO PLACE_DENSITY PRE_IO_PLACEMENT_TCL POST_GLOBAL_PLACE_TCL POST_DETAIL_PLACE_TCL IO_PLACER_H IO_PLACER_V \
  SCAN_CHAINS SCAN_FIRST_CHAIN SCAN_IN SCAN_OUT SCAN_MAC_CLOCK SCAN_FIRST_STAGE SCAN_LOCKUP SCAN_PORT_BUFFER SPARE_CLUSTERS SPARE_CELLS SLEW_MARGIN CAP_MARGIN
CTS_SETTINGS = PRE_CTS_TCL CLOCK_TRUNK_BUFFER CLOCK_TRUNK_SPACING CORE_CLOCK_NET MAC_CLOCK_NET CLOCK_GATE_CELLS \
  CLOCK_BALANCE_TCL MACRO_CLOCK_TCL MACRO_CLOCKS MACRO_CLOCK_LEAD CLOCK_CORE_NAME CLOCK_MAC_NAME CLOCK_CORE_TARGET CLOCK_CORE_CEILING CTS_CLUSTER_SIZE CTS_BUF_DISTANCE CTS_BUF_LIST SLEW_MARGIN CAP_MARGIN SKIP_CTS_REPAIR_TIMING POST_CTS_TCL HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN UBM_SDC
ROUTE_SETTINGS = PRE_GLOBAL_ROUTE_TCL POST_DETAIL_ROUTE_TCL SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN
FINAL_SETTINGS = FILL_CELLS

$(eval $(call stage_settings,synth,$(SYNTH_SETTINGS)))
$(eval $(call stage_settings,floorplan,$(FLOORPLAN_SETTINGS)))
$(eval $(call stage_settings,macro,$(MACRO_SETTINGS)))
$(eval $(call stage_settings,pdn,$(PDN_SETTINGS)))
$(eval $(call stage_settings,place,$(PLACE_SETTINGS)))
$(eval $(call stage_settings,cts,$(CTS_SETTINGS)))
$(eval $(call stage_settings,route,$(ROUTE_SETTINGS)))
$(eval $(call stage_settings,final,$(FINAL_SETTINGS)))

HOOK_SCRIPTS = $(wildcard $(FLOW_DIR)/scripts/*.tcl)

$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(SETTINGS_DIR)/synth
$(RESULTS_DIR)/2_1_floorplan.odb: $(SETTINGS_DIR)/floorplan $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) \
  $(MAKE_TRACKS) $(FASTROUTE_TCL)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(SETTINGS_DIR)/macro
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(SETTINGS_DIR)/macro
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(SETTINGS_DIR)/pdn
$(RESULTS_DIR)/3_2_place_iop.odb: $(SETTINGS_DIR)/place $(PRE_IO_PLACEMENT_TCL) $(filter %/pin_groups.tcl,$(HOOK_SCRIPTS))
$(RESULTS_DIR)/3_3_place_gp.odb: $(SETTINGS_DIR)/place $(filter %/post_global_place.tcl %/scan_stitch.tcl \
  %/read_registers.tcl %/spare_cells.tcl,$(HOOK_SCRIPTS))
$(RESULTS_DIR)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(RESULTS_DIR)/4_1_cts.odb: $(SETTINGS_DIR)/cts $(PRE_CTS_TCL) $(POST_CTS_TCL) $(CLOCK_BALANCE_TCL) $(MACRO_CLOCK_TCL)
$(RESULTS_DIR)/5_1_grt.odb: $(SETTINGS_DIR)/route
$(RESULTS_DIR)/5_2_route.odb: $(POST_DETAIL_ROUTE_TCL)
$(RESULTS_DIR)/5_3_fillcell.odb: $(SETTINGS_DIR)/final
