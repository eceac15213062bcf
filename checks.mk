# Own checks beyond sign-off

CHECK_DIR ?= $(BUILD_DIR)/checks
CHECK_WORK = $(CHECK_DIR)/work
CHECK_DEMO = $(CHECK_DIR)/demo
RUN_CHECK = $(PROJECT_DIR)/scripts/run_check.sh
EXPECT_FAIL = $(PROJECT_DIR)/scripts/expect_fail.sh
CHECK_PYTHON ?= python3
CHECK_OPENROAD = env OMP_NUM_THREADS=1 openroad -no_splash -exit -threads 1
CHECK_ENV = env FLOW_HOME=$(FLOW_HOME) OMP_NUM_THREADS=1

# Inputs, the flow's final results of each level
CHECK_LANE_DIR ?= $(BUILD_DIR)/orfs/results/asap7/kuusamo_lane/base
CHECK_TOP_DIR ?= $(BUILD_DIR)/orfs/results/asap7/kuusamo/signoff_eco
LANE_FINAL_ODB ?= $(CHECK_LANE_DIR)/6_final.odb
LANE_FINAL_V ?= $(CHECK_LANE_DIR)/6_final.v
LANE_FINAL_SPEF ?= $(CHECK_LANE_DIR)/6_final.spef
LANE_SCAN_CHAINS ?= $(CHECK_LANE_DIR)/scan_chains.txt
TOP_FINAL_ODB ?= $(CHECK_TOP_DIR)/6_final.odb
TOP_FINAL_V ?= $(CHECK_TOP_DIR)/6_final.v
TOP_FINAL_SPEF ?= $(CHECK_TOP_DIR)/6_final.spef
TOP_SCAN_CHAINS ?= $(BUILD_DIR)/orfs/results/asap7/kuusamo/base/scan_chains.txt

# Limits
SLVT_LIMIT ?= 35
HOLD_LIMIT ?= 10
HOLD_PATTERN ?= ^hold[0-9]+$$
READ_CYCLES ?= 5
INSERTION_LIMIT ?= 595
SKEW_LIMIT ?= 100
TAP_SPREAD_LIMIT ?= 25

.PHONY: own-checks own-checks-demo-fail check-four-state check-four-state-demo-fail \
	check-cells check-cells-demo-fail check-ring-hops check-ring-hops-demo-fail \
	check-read-latency check-read-latency-demo-fail check-scan-shift check-scan-shift-demo-fail \
	check-flat-timing check-flat-timing-demo-fail check-tap-spread check-tap-spread-demo-fail \
	check-nested-markers check-nested-markers-demo-fail check-floorplan check-floorplan-level check-floorplan-demo-fail

# all_passed NAMES: fail unless every named log ends in PASS
all_passed = for name in $(1); do tail -n 1 $(CHECK_DIR)/$$name.log 2>/dev/null | grep -q '^PASS' || exit 1; done

# Run every check, and fail at the end if any failed
OWN_CHECKS = check-four-state check-cells check-ring-hops check-read-latency check-scan-shift \
	check-flat-timing check-tap-spread check-nested-markers check-floorplan
OWN_LOGS = four_state_reset_kuusamo_lane four_state_reset_kuusamo slvt_share_kuusamo_lane \
	slvt_share_kuusamo hold_buffers_kuusamo_lane hold_buffers_kuusamo ring_hops read_latency \
	scan_shift_kuusamo_lane scan_shift_kuusamo flat_timing tap_spread nested_markers \
	floorplan_lane_placed floorplan_lane_routed floorplan_top_routed

own-checks:
	-$(MAKE) --no-print-directory -k $(OWN_CHECKS)
	@failed=0; for name in $(OWN_LOGS); do \
	  last=$$(tail -n 1 $(CHECK_DIR)/$$name.log 2>/dev/null); \
	  case "$$last" in PASS*) ;; *) failed=$$((failed + 1)); last=$${last:-FAIL no log} ;; esac; \
	  printf '%-28s %s\n' $$name "$$last"; \
	done; echo "own checks: $$failed failed"; test $$failed -eq 0

own-checks-demo-fail: check-four-state-demo-fail check-cells-demo-fail check-ring-hops-demo-fail \
	check-read-latency-demo-fail check-scan-shift-demo-fail check-flat-timing-demo-fail \
	check-tap-spread-demo-fail check-nested-markers-demo-fail check-floorplan-demo-fail

# Four-state reset, from the RTL of each level
FOUR_STATE = $(CHECK_ENV) $(PROJECT_DIR)/scripts/four_state_reset.sh

check-four-state:
	-$(RUN_CHECK) $(CHECK_DIR)/four_state_reset_kuusamo_lane.log 600 $(FOUR_STATE) \
	  designs/kuusamo_lane.json tb/kuusamo_lane_four_state_tb.sv kuusamo_lane_four_state_tb \
	  $(CHECK_WORK)/four_state_kuusamo_lane
	-$(RUN_CHECK) $(CHECK_DIR)/four_state_reset_kuusamo.log 900 $(FOUR_STATE) \
	  design.json tb/kuusamo_four_state_tb.sv kuusamo_four_state_tb $(CHECK_WORK)/four_state_kuusamo
	@$(call all_passed,four_state_reset_kuusamo_lane four_state_reset_kuusamo)

# A lane whose status counter misses its reset
check-four-state-demo-fail:
	mkdir -p $(CHECK_DEMO)
	sed '/marker_count <= .0;/d' $(PROJECT_DIR)/rtl/kuusamo_lane_status.sv > $(CHECK_DEMO)/kuusamo_lane_status.sv
	! cmp -s $(PROJECT_DIR)/rtl/kuusamo_lane_status.sv $(CHECK_DEMO)/kuusamo_lane_status.sv
	$(EXPECT_FAIL) $(CHECK_DEMO)/four_state_reset.log 'UNKNOWN +sts_busy' \
	  $(RUN_CHECK) $(CHECK_DEMO)/four_state_reset.log 600 $(FOUR_STATE) \
	  designs/kuusamo_lane.json tb/kuusamo_lane_four_state_tb.sv kuusamo_lane_four_state_tb \
	  $(CHECK_DEMO)/four_state rtl/kuusamo_lane_status.sv $(CHECK_DEMO)/kuusamo_lane_status.sv

# SLVT share and hold buffer area of each level's final database
# check_cells CHECK, DATABASE, LOG
check_cells = $(RUN_CHECK) $(3) 900 env CHECK_ODB=$(2) CHECK_NAME=$(1) SLVT_LIMIT=$(SLVT_LIMIT) HOLD_LIMIT=$(HOLD_LIMIT) \
	HOLD_PATTERN='$(HOLD_PATTERN)' $(CHECK_OPENROAD) $(PROJECT_DIR)/scripts/check_cells.tcl

check-cells:
	-$(call check_cells,slvt_share,$(LANE_FINAL_ODB),$(CHECK_DIR)/slvt_share_kuusamo_lane.log)
	-$(call check_cells,slvt_share,$(TOP_FINAL_ODB),$(CHECK_DIR)/slvt_share_kuusamo.log)
	-$(call check_cells,hold_buffers,$(LANE_FINAL_ODB),$(CHECK_DIR)/hold_buffers_kuusamo_lane.log)
	-$(call check_cells,hold_buffers,$(TOP_FINAL_ODB),$(CHECK_DIR)/hold_buffers_kuusamo.log)
	@$(call all_passed,slvt_share_kuusamo_lane slvt_share_kuusamo hold_buffers_kuusamo_lane hold_buffers_kuusamo)

# Half the lane's cells moved to SLVT, and hold buffers added to 12% of its area
CELLS_DEMO_ODB ?= $(LANE_FINAL_ODB)

check-cells-demo-fail:
	mkdir -p $(CHECK_DEMO)
	CHECK_ODB=$(CELLS_DEMO_ODB) BAD_MODE=slvt BAD_ODB=$(CHECK_DEMO)/slvt.odb \
	  $(CHECK_OPENROAD) $(PROJECT_DIR)/scripts/bad_cells.tcl
	$(EXPECT_FAIL) $(CHECK_DEMO)/slvt_share.log 'RESULT FAIL slvt_share' \
	  $(call check_cells,slvt_share,$(CHECK_DEMO)/slvt.odb,$(CHECK_DEMO)/slvt_share.log)
	CHECK_ODB=$(CELLS_DEMO_ODB) BAD_MODE=hold BAD_ODB=$(CHECK_DEMO)/hold.odb \
	  $(CHECK_OPENROAD) $(PROJECT_DIR)/scripts/bad_cells.tcl
	$(EXPECT_FAIL) $(CHECK_DEMO)/hold_buffers.log 'RESULT FAIL hold_buffer_area' \
	  $(call check_cells,hold_buffers,$(CHECK_DEMO)/hold.odb,$(CHECK_DEMO)/hold_buffers.log)

# Ring hops, register to register through the top's wiring
RING_HOPS = $(CHECK_ENV) $(CHECK_PYTHON) $(PROJECT_DIR)/scripts/ring_hops.py

check-ring-hops:
	$(RUN_CHECK) $(CHECK_DIR)/ring_hops.log 1800 $(RING_HOPS) --top $(TOP_FINAL_V) --lane $(LANE_FINAL_V)

# An AND gate on one ring bit between lanes 1 and 2
check-ring-hops-demo-fail:
	mkdir -p $(CHECK_DEMO)
	$(CHECK_PYTHON) $(PROJECT_DIR)/scripts/bad_netlist.py ring-logic --lane 2 \
	  --netlist $(TOP_FINAL_V) --out $(CHECK_DEMO)/top_ring_logic.v
	$(EXPECT_FAIL) $(CHECK_DEMO)/ring_hops.log 'VIOLATION.*AND2x2' \
	  $(RUN_CHECK) $(CHECK_DEMO)/ring_hops.log 1800 $(RING_HOPS) \
	  --top $(CHECK_DEMO)/top_ring_logic.v --lane $(LANE_FINAL_V)

# Read data register stages from the west edge into every lane's tile buffer
READ_LATENCY = $(CHECK_ENV) $(CHECK_PYTHON) $(PROJECT_DIR)/scripts/read_latency.py --limit $(READ_CYCLES)

check-read-latency:
	$(RUN_CHECK) $(CHECK_DIR)/read_latency.log 1800 $(READ_LATENCY) --top $(TOP_FINAL_V) --lane $(LANE_FINAL_V)

# Two more registers on one read return bit into lane 2
check-read-latency-demo-fail:
	mkdir -p $(CHECK_DEMO)
	$(CHECK_PYTHON) $(PROJECT_DIR)/scripts/bad_netlist.py read-stages --lane 2 \
	  --netlist $(TOP_FINAL_V) --out $(CHECK_DEMO)/top_read_stages.v
	$(EXPECT_FAIL) $(CHECK_DEMO)/read_latency.log 'VIOLATION lane 2' \
	  $(RUN_CHECK) $(CHECK_DEMO)/read_latency.log 1800 $(READ_LATENCY) \
	  --top $(CHECK_DEMO)/top_read_stages.v --lane $(LANE_FINAL_V)

# Scan shift through every chain of the final netlists
SCAN_SHIFT = $(CHECK_ENV) $(CHECK_PYTHON) $(PROJECT_DIR)/scripts/scan_shift.py

check-scan-shift:
	-$(RUN_CHECK) $(CHECK_DIR)/scan_shift_kuusamo_lane.log 3600 $(SCAN_SHIFT) --level kuusamo_lane \
	  --netlist $(LANE_FINAL_V) --chains $(LANE_SCAN_CHAINS) --work $(CHECK_WORK)/scan_kuusamo_lane
	-$(RUN_CHECK) $(CHECK_DIR)/scan_shift_kuusamo.log 7200 $(SCAN_SHIFT) --level kuusamo \
	  --netlist $(TOP_FINAL_V) --chains $(TOP_SCAN_CHAINS) --lane-netlist $(LANE_FINAL_V) \
	  --lane-chains $(LANE_SCAN_CHAINS) --work $(CHECK_WORK)/scan_kuusamo
	@$(call all_passed,scan_shift_kuusamo_lane scan_shift_kuusamo)

# One lane flop's scan input tied low in the middle of chain 1
check-scan-shift-demo-fail:
	mkdir -p $(CHECK_DEMO)
	$(CHECK_PYTHON) $(PROJECT_DIR)/scripts/bad_netlist.py break-chain --chain 1 --position 100 \
	  --netlist $(LANE_FINAL_V) --chains $(LANE_SCAN_CHAINS) --out $(CHECK_DEMO)/lane_broken_chain.v
	$(EXPECT_FAIL) $(CHECK_DEMO)/scan_shift.log 'measured chain 1: .*FAIL' \
	  $(RUN_CHECK) $(CHECK_DEMO)/scan_shift.log 3600 $(SCAN_SHIFT) --level kuusamo_lane \
	  --netlist $(CHECK_DEMO)/lane_broken_chain.v --chains $(LANE_SCAN_CHAINS) \
	  --work $(CHECK_DEMO)/scan_kuusamo_lane

# Flat timing of both levels, each corner and mode in a session of its own
FLAT_RUNS = SS_func SS_shift FF_func FF_shift
FLAT_LOGS = $(foreach run,$(FLAT_RUNS),$(CHECK_DIR)/flat_timing_$(run).log)

# flat_timing LOG, CORNER, MODE, TOP NETLIST
flat_timing = $(RUN_CHECK) $(1) 3600 env FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_TOP_V=$(4) \
	FLAT_LANE_V=$(LANE_FINAL_V) FLAT_TOP_SPEF=$(TOP_FINAL_SPEF) FLAT_LANE_SPEF=$(LANE_FINAL_SPEF) \
	PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) INSERTION_LIMIT=$(INSERTION_LIMIT) \
	SKEW_LIMIT=$(SKEW_LIMIT) sta -no_splash -exit $(PROJECT_DIR)/scripts/flat_timing.tcl

# Each run takes one thread, so make -j runs them side by side
check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_RUNS))
	$(PROJECT_DIR)/scripts/combine_logs.sh $(CHECK_DIR)/flat_timing.log $(FLAT_LOGS)

check-flat-timing-%:
	-$(call flat_timing,$(CHECK_DIR)/flat_timing_$*.log,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(TOP_FINAL_V))

# Twelve buffers ahead of lane 3's clock pin
check-flat-timing-demo-fail:
	mkdir -p $(CHECK_DEMO)
	$(CHECK_PYTHON) $(PROJECT_DIR)/scripts/bad_netlist.py clock-delay --lane 3 --buffers 12 \
	  --netlist $(TOP_FINAL_V) --out $(CHECK_DEMO)/top_clock_delay_flat.v
	$(EXPECT_FAIL) $(CHECK_DEMO)/flat_timing.log 'VIOLATION (setup|hold) +lane (2 -> lane 3|3 -> lane 4) ' \
	  $(call flat_timing,$(CHECK_DEMO)/flat_timing.log,SS,func,$(CHECK_DEMO)/top_clock_delay_flat.v)

# Tap spread at the lane clock pins, the lane by its own timing views
LANE_SLOW_LIB ?= $(CHECK_LANE_DIR)/kuusamo_lane_slow.lib
LANE_FAST_LIB ?= $(CHECK_LANE_DIR)/kuusamo_lane_fast.lib

# tap_spread LOG, CORNER, LANE VIEW, TOP NETLIST
tap_spread = $(RUN_CHECK) $(1) 1800 env TAP_CORNER=$(2) TAP_LANE_LIB=$(3) TAP_TOP_V=$(4) \
	TAP_TOP_SPEF=$(TOP_FINAL_SPEF) PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
	TAP_SPREAD_LIMIT=$(TAP_SPREAD_LIMIT) sta -no_splash -exit $(PROJECT_DIR)/scripts/tap_spread.tcl

check-tap-spread:
	-$(call tap_spread,$(CHECK_DIR)/tap_spread_SS.log,SS,$(LANE_SLOW_LIB),$(TOP_FINAL_V))
	-$(call tap_spread,$(CHECK_DIR)/tap_spread_FF.log,FF,$(LANE_FAST_LIB),$(TOP_FINAL_V))
	$(PROJECT_DIR)/scripts/combine_logs.sh $(CHECK_DIR)/tap_spread.log \
	  $(CHECK_DIR)/tap_spread_SS.log $(CHECK_DIR)/tap_spread_FF.log

# Twelve buffers ahead of lane 3's clock pin
check-tap-spread-demo-fail:
	mkdir -p $(CHECK_DEMO)
	$(CHECK_PYTHON) $(PROJECT_DIR)/scripts/bad_netlist.py clock-delay --lane 3 --buffers 12 \
	  --netlist $(TOP_FINAL_V) --out $(CHECK_DEMO)/top_clock_delay_tap.v
	$(EXPECT_FAIL) $(CHECK_DEMO)/tap_spread.log 'VIOLATION tap spread' \
	  $(call tap_spread,$(CHECK_DEMO)/tap_spread.log,SS,$(LANE_SLOW_LIB),$(CHECK_DEMO)/top_clock_delay_tap.v)

# The top's drc markers on the SRAMs inside the lanes, from both levels' sign-off runs.
# The top's drc counts them, since the SRAM cells in the lane's GDS are empty; the lane's
# drc takes the SRAMs as their LEF pins and counts none inside their outlines.
TOP_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/kuusamo
LANE_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/kuusamo_lane
SRAM_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram7_256x32.lef)

# nested_markers LOG, REPORT, MARKERS
nested_markers = $(RUN_CHECK) $(1) 600 $(CHECK_PYTHON) $(PROJECT_DIR)/scripts/nested_markers.py \
	--report $(2) --markers $(3) --top-def $(TOP_SIGNOFF_DIR)/layout/final.def \
	--block-def $(LANE_SIGNOFF_DIR)/layout/final.def --block kuusamo_lane \
	--block-lef $(CHECK_LANE_DIR)/kuusamo_lane.lef $(addprefix --macro-lef ,$(SRAM_LEFS))

check-nested-markers:
	$(call nested_markers,$(CHECK_DIR)/nested_markers.log,$(TOP_SIGNOFF_DIR)/report.json,$(TOP_SIGNOFF_DIR)/drc/violations.txt)

# One M4.W.3 marker in the spine, away from every lane
check-nested-markers-demo-fail:
	mkdir -p $(CHECK_DEMO)
	$(CHECK_PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	  items = r["checks"]["drc"]["items"]; \
	  items += [] if any(i["name"] == "rule/M4.W.3" for i in items) else [{"name": "rule/M4.W.3", "status": "fail"}]; \
	  json.dump(r, open(sys.argv[2], "w"))' $(TOP_SIGNOFF_DIR)/report.json $(CHECK_DEMO)/nested_report.json
	{ cat $(TOP_SIGNOFF_DIR)/drc/violations.txt; echo "M4.W.3 300.000 157.000 300.000 157.096"; } \
	  > $(CHECK_DEMO)/nested_violations.txt
	$(EXPECT_FAIL) $(CHECK_DEMO)/nested_markers.log 'VIOLATION M4.W.3 at \(300.000, 157.000\)' \
	  $(call nested_markers,$(CHECK_DEMO)/nested_markers.log,$(CHECK_DEMO)/nested_report.json,$(CHECK_DEMO)/nested_violations.txt)

# Utilization, channels, pins, layers and chains of the placed and the routed lane and of
# the routed top, by the floorplan check that CI runs after placement
floorplan = $(RUN_CHECK) $(CHECK_DIR)/floorplan_$(1).log 600 $(MAKE) --no-print-directory \
	check-floorplan-level CHECK_LEVEL=$(2) CHECK_LEVEL_ODB=$(3) CHECK_LEVEL_CHAINS=$(4)

check-floorplan:
	-$(call floorplan,lane_placed,kuusamo_lane,3_6_place_repair_timing.odb,$(LANE_CHAINS))
	-$(call floorplan,lane_routed,kuusamo_lane,6_final.odb,$(LANE_CHAINS))
	-$(call floorplan,top_routed,kuusamo,$(TOP_FINAL_ODB),$(TOP_CHAINS))

check-floorplan-level:
	$(call check_level,$(CHECK_LEVEL),$(CHECK_LEVEL_ODB),$(CHECK_LEVEL_CHAINS))

# The placed lane held to five chains, one more than it has
check-floorplan-demo-fail:
	mkdir -p $(CHECK_DEMO)
	$(EXPECT_FAIL) $(CHECK_DIR)/floorplan_demo.log 'RESULT FAIL floorplan kuusamo_lane' \
	  $(call floorplan,demo,kuusamo_lane,3_6_place_repair_timing.odb,5)
