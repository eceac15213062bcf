# Lane stages

LANE_RESULTS = $(call results,kuusamo_lane)

$(STAMP_DIR)/lane_synth.sum: flow-force
	$(call stamp,kuusamo_lane,$(SYNTH_SETTINGS),$(call design_sources,$(LANE_DESIGN)))

$(STAMP_DIR)/lane_layout.sum: flow-force
	$(call stamp,kuusamo_lane,$(LAYOUT_SETTINGS),$(call layout_sources,kuusamo_lane,lane_floorplan.tcl lane_pdn.tcl))

$(LANE_RESULTS)/1_synth.odb: $(STAMP_DIR)/lane_synth.sum
	$(call orfs,kuusamo_lane,do-yosys-canonicalize do-yosys do-1_synth)

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb $(STAMP_DIR)/lane_layout.sum
	cp $(PROJECT_DIR)/constraints/kuusamo_lane_flow.sdc $(LANE_RESULTS)/1_synth.sdc
	$(call orfs,kuusamo_lane,do-floorplan)

$(STAMP_DIR)/lane_place.sum: flow-force
	$(call stamp,kuusamo_lane,SCAN_CHAINS,$(addprefix $(FLOW_DIR)/scripts/,scan_stitch.tcl place_repair_dont_use.tcl))

$(STAMP_DIR)/lane_cts.sum: flow-force
	$(call stamp,kuusamo_lane,CTS_BUF_LIST SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN,$(addprefix $(FLOW_DIR)/scripts/,lane_cts_prepare.tcl lane_cts.tcl lane_clock_report.tcl))

$(STAMP_DIR)/lane_route.sum: flow-force
	$(call stamp,kuusamo_lane,SKIP_ANTENNA_REPAIR MAX_ROUTING_LAYER,$(addprefix $(FLOW_DIR)/scripts/,lane_pre_global_route.tcl lane_global_route.tcl lane_clock_report.tcl))

# The first step stitches the scan chains
$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_RESULTS)/2_floorplan.odb $(STAMP_DIR)/lane_place.sum
	$(call orfs,kuusamo_lane,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(LANE_RESULTS)/3_6_place_repair_timing.odb: $(LANE_RESULTS)/3_3_place_gp.odb
	$(call orfs,kuusamo_lane,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  do-3_6_place_repair_timing)

# The tree starts from the repaired placement
$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_6_place_repair_timing.odb $(STAMP_DIR)/lane_cts.sum
	cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.odb
	$(call orfs,kuusamo_lane,do-4_1_cts do-4_cts)

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(STAMP_DIR)/lane_route.sum
	$(call orfs,kuusamo_lane,do-5_1_grt)

# Detailed routing at 12 threads, and only there: at 4 its first pass took 69
# minutes, and its second had done 30% after 27 (R16, the rebuild of the lane). The router
# result may depend on its thread count, which is therefore pinned.
$(LANE_RESULTS)/5_route.odb: private FLOW_THREADS = 12
$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(call orfs,kuusamo_lane,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Keep the routed lane as the ECO's starting point, since the ECO rewrites the final files
$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb
	$(call orfs,kuusamo_lane,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	for suffix in odb sdc spef; do cp $(LANE_RESULTS)/6_final.$$suffix $(LANE_RESULTS)/6_routed.$$suffix; done

# ECO on the routed lane: threshold swaps on the extracted parasitics, or else repair and
# routing of the changed nets, and the final layout again. The routed lane is an
# order-only input, because the ECO rewrites it, and the views come after it. Each
# routing try is a session of its own, and a try that stops on a pin without an access
# point leaves that pin for the next.
$(STAMP_DIR)/lane_eco.sum: flow-force
	$(call stamp,kuusamo_lane,HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN,$(FLOW_DIR)/scripts/lane_eco.tcl)

$(LANE_RESULTS)/6_eco.odb: $(LANE_RESULTS)/5_route.odb $(STAMP_DIR)/lane_eco.sum | $(LANE_RESULTS)/6_final.gds
	$(call routed_eco,kuusamo_lane,$(LANE_RESULTS))

$(STAMP_DIR)/lane_views.sum: flow-force
	$(call stamp,kuusamo_lane,LANE_INPUT_SLEW,$(addprefix $(FLOW_DIR)/scripts/,lane_abstract.tcl lane_clock_report.tcl))

# lane_views SOURCE, SDC, FOLDER, PARASITICS: the abstract and one timing view a corner,
# each written in a session of its own
lane_views = $(foreach corner,slow fast typical,$(call run_script,kuusamo_lane,lane_abstract.tcl,CORNERS=$(corner) \
	  ABSTRACT_ODB=$(1) ABSTRACT_SDC=$(2) ABSTRACT_DIR=$(3) ABSTRACT_SPEF=$(4) \
	  RUN_LOG_NAME_STEM=abstract_$(notdir $(3))_$(corner)) &&) true

# Views with the tree's insertion, for the top to start from before the lane is routed
LANE_CTS_VIEWS ?= $(BUILD_DIR)/cts_views
$(LANE_CTS_VIEWS)/kuusamo_lane.lef: $(LANE_RESULTS)/4_cts.odb $(STAMP_DIR)/lane_views.sum
	$(call lane_views,4_cts.odb,4_cts.sdc,$(LANE_CTS_VIEWS),)
	touch $(BUILD_DIR)/CTS_VIEWS_READY

# Views from the routed lane and its extracted parasitics
LANE_FINAL_VIEWS ?= $(BUILD_DIR)/final_views
$(LANE_ABSTRACT)/kuusamo_lane.lef: $(LANE_RESULTS)/6_eco.odb $(STAMP_DIR)/lane_views.sum
	$(call lane_views,6_final.odb,6_final.sdc,$(LANE_ABSTRACT),$(LANE_RESULTS)/6_final.spef)
	mkdir -p $(LANE_FINAL_VIEWS)
	cp $(addprefix $(LANE_ABSTRACT)/kuusamo_lane,.lef _slow.lib _fast.lib _typical.lib) $(LANE_FINAL_VIEWS)/
	touch $(BUILD_DIR)/FINAL_VIEWS_READY

.PHONY: lane-synth lane-floorplan lane-place lane-placed lane-cts lane-cts-views lane-grt \
	lane-route lane-final lane-eco lane-abstract lane-report
lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_3_place_gp.odb
lane-placed: $(LANE_RESULTS)/3_6_place_repair_timing.odb
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-cts-views: $(LANE_CTS_VIEWS)/kuusamo_lane.lef
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_eco.odb
lane-eco: $(LANE_RESULTS)/6_eco.odb
lane-abstract: $(LANE_ABSTRACT)/kuusamo_lane.lef

lane-report: lane-placed
	$(call run_script,kuusamo_lane,report_placed.tcl,REPORT_ODB=3_6_place_repair_timing.odb \
	  REPORT_SDC=3_place.sdc RUN_LOG_NAME_STEM=report_placed)

# Check the lane placed globally: constraints, macros and supplies
.PHONY: ci-place
ci-place: lane-place
	$(call run_script,kuusamo_lane,ci_checks.tcl,CHECK_ODB=3_3_place_gp.odb \
	  CHECK_SDC='$(addprefix constraints/kuusamo_lane_,shift.sdc func.sdc)' RUN_LOG_NAME_STEM=ci_place)

