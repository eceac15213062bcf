# Top stages

TOP_RESULTS = $(call results,kuusamo)

$(STAMP_DIR)/top_synth.sum: flow-force
	$(call stamp,kuusamo,$(SYNTH_SETTINGS),$(call design_sources,$(TOP_DESIGN)))

$(STAMP_DIR)/top_layout.sum: flow-force
	$(call stamp,kuusamo,$(LAYOUT_SETTINGS),$(call layout_sources,kuusamo,top_floorplan.tcl top_pdn.tcl))

# The lane is a black box to synthesis, and the database takes the lane's abstract
$(TOP_RESULTS)/1_2_yosys.v: $(STAMP_DIR)/top_synth.sum | $(LANE_ABSTRACT)/kuusamo_lane.lef
	$(call orfs,kuusamo,do-yosys-canonicalize do-yosys)

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(LANE_ABSTRACT)/kuusamo_lane.lef
	$(call orfs,kuusamo,do-1_synth)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(STAMP_DIR)/top_layout.sum
	cp $(PROJECT_DIR)/constraints/kuusamo_flow.sdc $(TOP_RESULTS)/1_synth.sdc
	$(call orfs,kuusamo,do-floorplan)

$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(call orfs,kuusamo,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing)

.PHONY: top-synth top-floorplan top-placed top-report
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-placed: $(TOP_RESULTS)/3_6_place_repair_timing.odb

top-report: top-placed
	$(call run_script,kuusamo,report_placed.tcl,REPORT_ODB=3_6_place_repair_timing.odb \
	  REPORT_SDC=3_place.sdc RUN_LOG_NAME_STEM=report_placed)

