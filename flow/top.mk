# Top stages

TOP_RESULTS = $(call results,kuusamo)

# The top is synthesized, placed, clocked and routed on the lane's views after its tree,
# so that it is built while the lane routes: the routed lane's views and those after its
# tree gave the lane 263.6 and 264.2 ps of clock insertion at SS, and the same abstract
# (run R18). The GDS, the ECO and sign-off take the routed lane's views and layout.
TOP_LANE_VIEWS = $(LANE_CTS_VIEWS)
$(addprefix $(STAMP_DIR)/,top_synth.sum top_layout.sum) \
$(addprefix $(TOP_RESULTS)/,1_2_yosys.v 1_synth.odb 2_floorplan.odb 3_6_place_repair_timing.odb 4_cts.odb \
  5_1_grt.odb 5_route.odb): private LANE_ABSTRACT = $(TOP_LANE_VIEWS)

$(STAMP_DIR)/top_synth.sum: flow-force
	$(call stamp,kuusamo,$(SYNTH_SETTINGS),$(call design_sources,$(TOP_DESIGN)))

$(STAMP_DIR)/top_layout.sum: flow-force
	$(call stamp,kuusamo,$(LAYOUT_SETTINGS),$(call layout_sources,kuusamo,top_floorplan.tcl top_pdn.tcl))

# The lane is a black box to synthesis, and the database takes the lane's abstract
$(TOP_RESULTS)/1_2_yosys.v: $(STAMP_DIR)/top_synth.sum | $(TOP_LANE_VIEWS)/kuusamo_lane.lef
	$(call orfs,kuusamo,do-yosys-canonicalize do-yosys)

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_LANE_VIEWS)/kuusamo_lane.lef
	$(call orfs,kuusamo,do-1_synth)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(STAMP_DIR)/top_layout.sum
	cp $(PROJECT_DIR)/constraints/kuusamo_flow.sdc $(TOP_RESULTS)/1_synth.sdc
	$(call orfs,kuusamo,do-floorplan)

$(STAMP_DIR)/top_place.sum: flow-force
	$(call stamp,kuusamo,SCAN_CHAINS TOP_SCAN_RETIME GPL_ROUTABILITY_DRIVEN TOP_COLUMN_BAND_INSET TOP_COLUMN_BAND_HEIGHT \
	  TOP_COLUMN_BAND_OFFSET,$(addprefix $(FLOW_DIR)/scripts/,scan_stitch.tcl top_scan.tcl top_column_place.tcl top_lanes.tcl \
	  place_repair_dont_use.tcl))

# The first step stitches the scan chains
$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/2_floorplan.odb $(STAMP_DIR)/top_place.sum
	$(call orfs,kuusamo,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing)

# Leaves of the registers that capture data inputs are balanced this many ps at SS ahead
# of their branch, within the 44.4 ps by which port registers may stand off the mean
# (top_cts_repair.tcl). It is given here rather than in the level's settings, which the
# floorplan's stamp counts.
export HTREE_INPUT_LEAD = 20

# The read return's registers of columns 1 and up can be clocked HTREE_LATE_BY ps after
# their branch. With 40 ps on their lanes' spine branches, R24's first top at global
# route missed setup from column 2's registers into lane 3 by 156 ps before repair and by
# 68 ps after it, so they stay on their branch.
export HTREE_LATE_REGISTERS = ^u_read_return\.g_column\[[1-9]\]\.
export HTREE_LATE_BY = 0

TOP_CTS_SETTINGS = HTREE_BUFFER HTREE_DELAY_BUFFER HTREE_WEST_STEP HTREE_BALANCE_TOLERANCE HTREE_PORT_SKEW HTREE_INPUT_LEAD \
	HTREE_LATE_REGISTERS HTREE_LATE_BY CTS_BUF_LIST \
	SKIP_CTS_REPAIR_TIMING TOP_CTS_REPAIR_HOLD HOLD_SLACK_MARGIN

$(STAMP_DIR)/top_cts.sum: flow-force
	$(call stamp,kuusamo,$(TOP_CTS_SETTINGS),$(addprefix $(FLOW_DIR)/scripts/,top_clock_tree.tcl top_lanes.tcl top_cts_repair.tcl))

# The tree starts from the repaired placement. Its hook reads the committed constraints
# again, because the stages after the floorplan read only the copy that the floorplan
# wrote, and a copy from before a change in the constraints would stand.
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_6_place_repair_timing.odb $(STAMP_DIR)/top_cts.sum
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(call orfs,kuusamo,do-4_1_cts do-4_cts)

$(STAMP_DIR)/top_route.sum: flow-force
	$(call stamp,kuusamo,SKIP_ANTENNA_REPAIR MAX_ROUTING_LAYER HTREE_TAP_TOLERANCE GLOBAL_ROUTE_ARGS SKIP_INCREMENTAL_REPAIR ENABLE_RESISTANCE_AWARE HOLD_SLACK_MARGIN,$(addprefix $(FLOW_DIR)/scripts/,top_pre_global_route.tcl top_post_global_route.tcl))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(STAMP_DIR)/top_route.sum
	$(call orfs,kuusamo,do-5_1_grt)

# Detailed routing stops after its pass number TOP_ROUTE_PASSES (counted from 0) and keeps what still violates, so
# that the pass reaches the GDS and sign-off with its misses listed: R15's router left
# 309 violations after its tenth pass and 309 after its eleventh, by the AXI pins, after
# 2 h at 8 threads. It alone runs at 14 threads, on an otherwise idle machine.
TOP_ROUTE_PASSES = 10
$(STAMP_DIR)/top_detail_route.sum: flow-force
	$(call settings_stamp,DETAILED_ROUTE_END_ITERATION = $(TOP_ROUTE_PASSES))

$(TOP_RESULTS)/5_route.odb: private TOP_THREADS = 14
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(STAMP_DIR)/top_detail_route.sum
	$(call orfs,kuusamo,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_PASSES))

# The GDS merges the lane's own, which ORFS reads from the lane's folder. It is no
# prerequisite here, so that make never builds the lane for the top: make signoff routes
# the lane first. The routed top is
# kept as the ECO's starting point, since the ECO rewrites the final files.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb
	$(call orfs,kuusamo,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	for suffix in odb sdc spef; do cp $(TOP_RESULTS)/6_final.$$suffix $(TOP_RESULTS)/6_routed.$$suffix; done

# ECO on the routed top by the lane's ECO script, which reads only the level's own
# results: threshold swaps on the extracted parasitics, or else repair of slew, setup
# and hold and routing of the changed nets, and the final layout again. At the top only
# the changed cells' own nets are routed again, in increments (top_eco.tcl).
$(STAMP_DIR)/top_eco.sum: flow-force
	$(call stamp,kuusamo,HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN,$(addprefix $(FLOW_DIR)/scripts/,lane_eco.tcl top_eco.tcl \
	  top_pre_global_route.tcl))

# The ECO's detailed routing stops after its pass number TOP_ECO_ROUTE_PASSES. R20's ECO
# took a minute a pass beside the AXI pins and would have run all 64 of the router's
# default; R21's, capped at 10, left 14,315, ..., 13, 12, 12 and 7 violations in its
# last passes, at one spot of the spine, still falling.
TOP_ECO_ROUTE_PASSES = 20
$(STAMP_DIR)/top_eco_route.sum: flow-force
	$(call settings_stamp,ECO_ROUTE_PASSES = $(TOP_ECO_ROUTE_PASSES))

$(TOP_RESULTS)/6_eco.odb: $(TOP_RESULTS)/5_route.odb $(STAMP_DIR)/top_eco.sum $(STAMP_DIR)/top_eco_route.sum | $(TOP_RESULTS)/6_final.gds
	$(call routed_eco,kuusamo,$(TOP_RESULTS),ECO_ROUTE_PASSES=$(TOP_ECO_ROUTE_PASSES),top_eco.tcl)

# A second ECO on sign-off's extraction of the first one's layout, in rounds, each in a
# flow variant of its own on the layout of the round before and sign-off's extraction of
# it. The last round's variant, signoff_eco, holds the top's final files. The first ECO's
# resizer timed the nets that it changed on the wire-load model, and sign-off read 41
# setup, 11 hold and 4 slew misses on its layout (R28), with 57 port registers up to
# 2.2 ps too early and 2 clock pins with slow edges. Each round estimates the nets that it
# changes from placement, so the next round finds what those estimates missed. ASAP7 has
# one extraction, so sign-off's SS file serves both corners. A round starts from the
# clocks alone, and its script reads the constraints once the extraction is in.
TOP_FINAL_VARIANT = signoff_eco
TOP_FINAL_RESULTS = $(BUILD_DIR)/orfs/results/asap7/kuusamo/$(TOP_FINAL_VARIANT)
FIRST_ECO_SIGNOFF = $(BUILD_DIR)/signoff/kuusamo_first_eco
SIGNOFF_ECO_SETTINGS = SIGNOFF_ECO_CORNER=slow SIGNOFF_ECO_CLOCK_SLEW=55 SIGNOFF_ECO_FAR_SINK=40 \
	SIGNOFF_ECO_SPLIT_BUFFER=BUFx6f_ASAP7_75t_L SIGNOFF_ECO_PORT_SKEW=41 SIGNOFF_ECO_LAUNCH_MARGIN=20 \
	SIGNOFF_ECO_HOLD_MARGIN=10 SIGNOFF_ECO_LEAF_DELAYS=4 SIGNOFF_ECO_DELAY_BUFFER=BUFx12f_ASAP7_75t_L \
	SIGNOFF_ECO_DELAY_STEP=20 SIGNOFF_ECO_WIRE_DELAY=30 \
	SIGNOFF_ECO_REPEATER=BUFx12f_ASAP7_75t_SL SIGNOFF_ECO_HOLD_REPAIR_MARGIN=8 ECO_ROUTE_PASSES=$(TOP_ECO_ROUTE_PASSES)

$(STAMP_DIR)/top_signoff_eco.sum: flow-force
	$(call stamp,kuusamo,HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN,$(addprefix $(FLOW_DIR)/scripts/,top_signoff_eco.tcl \
	  lane_eco.tcl top_eco.tcl top_pre_global_route.tcl))

$(STAMP_DIR)/top_signoff_eco_settings.sum: flow-force
	$(call settings_stamp,$(SIGNOFF_ECO_SETTINGS))

# signoff_eco_round VARIANT, FROM, EXTRACTION: a round in flow variant VARIANT on the
# results in FROM, with sign-off's extraction of them written to EXTRACTION
define signoff_eco_round
$(3)/parasitics/SS.spef: $(2)/6_eco.odb
	$$(SIGNOFF) run signoff/kuusamo.toml --only parasitics -D top_layout=$(2) --out $(3)

$$(BUILD_DIR)/orfs/results/asap7/kuusamo/$(1)/6_eco.odb: $(3)/parasitics/SS.spef $$(STAMP_DIR)/top_signoff_eco.sum \
  $$(STAMP_DIR)/top_signoff_eco_settings.sum
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(2)/6_final.odb $$(@D)/6_routed.odb
	cp $$(TOP_RESULTS)/5_route.sdc $$(@D)/5_route.sdc
	cp $(3)/parasitics/SS.spef $$(@D)/6_routed.spef
	grep '^create_clock' $$(PROJECT_DIR)/constraints/kuusamo_func.sdc > $$(@D)/6_routed.sdc
	$$(call routed_eco,kuusamo,$$(@D),FLOW_VARIANT=$(1) $$(SIGNOFF_ECO_SETTINGS),top_signoff_eco.tcl)
endef

SIGNOFF_ECO_FIRST = $(BUILD_DIR)/orfs/results/asap7/kuusamo/signoff_eco_1
$(eval $(call signoff_eco_round,signoff_eco_1,$(TOP_RESULTS),$(FIRST_ECO_SIGNOFF)))
$(eval $(call signoff_eco_round,$(TOP_FINAL_VARIANT),$(SIGNOFF_ECO_FIRST),$(BUILD_DIR)/signoff/kuusamo_signoff_eco_1))

# The top's netlist for CI, whose synthesis needs only the lane's ports: the lane's slow
# view from its first global placement stands in for the routed lane's
LANE_EARLY_VIEWS ?= $(BUILD_DIR)/early_views
$(LANE_EARLY_VIEWS)/kuusamo_lane_slow.lib: $(LANE_RESULTS)/3_3_place_gp.odb
	$(call run_script,kuusamo_lane,lane_abstract.tcl,CORNERS=slow ABSTRACT_ODB=3_3_place_gp.odb \
	  ABSTRACT_SDC=2_floorplan.sdc ABSTRACT_DIR=$(LANE_EARLY_VIEWS) RUN_LOG_NAME_STEM=abstract_early)

.PHONY: top-synth-early
top-synth-early: $(LANE_EARLY_VIEWS)/kuusamo_lane_slow.lib $(STAMP_DIR)/top_synth.sum
	$(call orfs,kuusamo,do-yosys-canonicalize do-yosys LANE_ABSTRACT_DIR=$(LANE_EARLY_VIEWS))

.PHONY: top-synth top-floorplan top-placed top-cts top-route top-final top-eco top-report
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-placed: $(TOP_RESULTS)/3_6_place_repair_timing.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_FINAL_RESULTS)/6_eco.odb
top-eco: $(TOP_RESULTS)/6_eco.odb

top-report: top-placed
	$(call run_script,kuusamo,report_placed.tcl,REPORT_ODB=3_6_place_repair_timing.odb \
	  REPORT_SDC=3_place.sdc RUN_LOG_NAME_STEM=report_placed)

