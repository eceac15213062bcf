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

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_RESULTS)/2_floorplan.odb
	$(call orfs,kuusamo_lane,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(LANE_RESULTS)/3_6_place_repair_timing.odb: $(LANE_RESULTS)/3_3_place_gp.odb
	$(call orfs,kuusamo_lane,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  do-3_6_place_repair_timing)

# Write the lane's abstract and one timing view a corner, each in a session of its own
$(LANE_ABSTRACT)/kuusamo_lane.lef: $(LANE_RESULTS)/3_6_place_repair_timing.odb
	$(foreach corner,slow fast typical,$(call run_script,kuusamo_lane,lane_abstract.tcl,CORNERS=$(corner) \
	  ABSTRACT_ODB=3_6_place_repair_timing.odb ABSTRACT_SDC=3_place.sdc ABSTRACT_DIR=$(LANE_ABSTRACT) \
	  RUN_LOG_NAME_STEM=abstract_$(corner)) &&) true

.PHONY: lane-synth lane-floorplan lane-place lane-placed lane-abstract lane-report
lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_3_place_gp.odb
lane-placed: $(LANE_RESULTS)/3_6_place_repair_timing.odb
lane-abstract: $(LANE_ABSTRACT)/kuusamo_lane.lef

lane-report: lane-placed
	$(call run_script,kuusamo_lane,report_placed.tcl,REPORT_ODB=3_6_place_repair_timing.odb \
	  REPORT_SDC=3_place.sdc RUN_LOG_NAME_STEM=report_placed)

# Check the lane placed globally: constraints, macros and supplies
.PHONY: ci-place
ci-place: lane-place
	$(call run_script,kuusamo_lane,ci_checks.tcl,CHECK_ODB=3_3_place_gp.odb \
	  CHECK_SDC='$(addprefix constraints/kuusamo_lane_,shift.sdc func.sdc)' RUN_LOG_NAME_STEM=ci_place)

