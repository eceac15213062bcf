# Physical flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
STAMP_DIR = $(BUILD_DIR)/stamps
LANE_DESIGN ?= $(PROJECT_DIR)/designs/kuusamo_lane.json
TOP_DESIGN ?= $(PROJECT_DIR)/design.json
LANE_ABSTRACT = $(call results,kuusamo_lane)

# Pin every tool to 4 threads at the lane and 8 at the top, whose detailed routing took
# 44 minutes at 8 (run R14). The platform overwrites DONT_USE_CELLS and MAKE_TRACKS,
# so they are given on the command line: DFFHQx4 has no scan twin, and the own tracks
# suit lanes placed in R0 and R180.
FLOW_THREADS = 4
TOP_THREADS = 8
threads = $(if $(filter kuusamo,$(1)),$(TOP_THREADS),$(FLOW_THREADS))
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# orfs LEVEL, TARGETS: run ORFS steps of a level from the project root, without its date checks.
# The steps run in the order given, even under make -j, because no prerequisite orders them.
orfs = cd $(PROJECT_DIR) && OMP_NUM_THREADS=$(call threads,$(1)) $(MAKE) -j1 --no-print-directory \
	-f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/orfs NUM_CORES=$(call threads,$(1)) DONT_USE_CELLS='$(DONT_USE)' \
	MAKE_TRACKS=$(FLOW_DIR)/scripts/tracks.tcl \
	LANE_DESIGN=$(LANE_DESIGN) TOP_DESIGN=$(TOP_DESIGN) LANE_ABSTRACT_DIR=$(LANE_ABSTRACT) $(2)

# run_script LEVEL, SCRIPT, SETTINGS: an own script with the settings of a level
run_script = $(call orfs,$(1),run RUN_SCRIPT=$(FLOW_DIR)/scripts/$(2) $(3))

# routed_eco LEVEL, RESULTS, SETTINGS, SCRIPT: the ECO on a routed level by SCRIPT (the
# lane's ECO script unless given), then its final files again with the same SETTINGS. Each routing try is a
# session of its own. A try that stops on a pin without an access point leaves that pin
# for the next, and the last try routes every net again on its old guides.
# R26E's incremental tries stopped on a new scan-enable pin in each of the first two and
# routed in the third, and R26F's stopped in three, so five tries are allowed.
ECO_ROUTE_TRIES ?= 5
define routed_eco
	rm -f $(2)/6_eco_stopped_pins.txt
	for try in $$(seq $(ECO_ROUTE_TRIES)); do \
	  every=$$(test $$try -gt 1 -a $$try -eq $(ECO_ROUTE_TRIES) && echo 1 || echo 0); \
	  echo "ECO try $$try, every net routed again: $$every"; \
	  $(call run_script,$(1),$(or $(4),lane_eco.tcl),RUN_LOG_NAME_STEM=6_eco_$$try ECO_ROUTE_EVERY_NET=$$every $(3)) && break; \
	  stopped=$$(cat $(2)/6_eco_stopped_pins.txt 2>/dev/null | wc -l); \
	  test $$try -lt $(ECO_ROUTE_TRIES) -a $$stopped -ge $$try || exit 1; \
	done
	$(call orfs,$(1),do-6_final.sdc do-6_report do-gds $(3))
endef

results = $(BUILD_DIR)/orfs/results/asap7/$(1)/base
design_sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# stamp LEVEL, VARIABLES, FILES: write the level's settings as ORFS reads them and the
# hashes of the files, and replace the stamp only when that text changes. A stage then
# runs again when the content of its inputs changes, not their dates, which are new in
# every checkout.
# The text goes to a file of the shell's own, since two make processes may stamp at once
# (make signoff builds the lane and the top side by side).
define stamp
	@mkdir -p $(STAMP_DIR)
	@new=$@.$$$$; { $(call orfs,$(1),$(addprefix print-,$(2))) && cd $(PROJECT_DIR) && sha256sum $(sort $(3)); } \
	  | sed 's|$(BUILD_DIR)/||g; s|$(PROJECT_DIR)/||g' > $$new || exit 1; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# settings_stamp TEXT: a stamp of settings that ORFS does not read, replaced when TEXT changes
define settings_stamp
	@mkdir -p $(STAMP_DIR)
	@echo "$(1)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

SYNTH_SETTINGS = VERILOG_FILES SYNTH_HDL_FRONTEND SYNTH_SLANG_ARGS SYNTH_ARGS ADDER_MAP_FILE \
	ABC_AREA ABC_CLOCK_PERIOD_IN_PS ASAP7_USE_VT CORNER ADDITIONAL_LIBS DONT_USE_CELLS
LAYOUT_SETTINGS = DIE_AREA CORE_AREA CORNERS SLOW_LIB_FILES FAST_LIB_FILES MAKE_TRACKS
# layout_sources LEVEL, SCRIPTS: the settings, scripts and constraints of a level's layout.
# The outline counts by the areas that ORFS reads.
layout_sources = $(addprefix $(FLOW_DIR)/,common.mk $(1)/config.mk) \
	$(addprefix $(FLOW_DIR)/scripts/,floorplan_utils.tcl scan_replace.tcl tracks.tcl parasitics.tcl $(2)) \
	$(addprefix $(PROJECT_DIR)/constraints/$(1),.sdc _func.sdc _shift.sdc _flow.sdc)

.PHONY: flow-force
flow-force:

include $(FLOW_DIR)/lane.mk
include $(FLOW_DIR)/top.mk

# Floorplan and scan checks

# check_level LEVEL, DATABASE, CHAINS: hold a placed level and the flow's settings to the targets
check_level = $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.py \
	CHECK_ODB=$(2) CHECK_CHAINS=$(3) RUN_LOG_NAME_STEM=check_floorplan)

# Chains that end on a scan flop: four a lane, and at the top the lane chains through
# their retiming registers and the top's own five
LANE_CHAINS = 4
TOP_CHAINS = $(shell expr 4 \* $(LANES) + 5)

LANE_CHECK_ODB ?= 3_6_place_repair_timing.odb
TOP_CHECK_ODB ?= 3_6_place_repair_timing.odb

.PHONY: lane-check top-check
lane-check: $(LANE_RESULTS)/$(LANE_CHECK_ODB)
	$(call check_level,kuusamo_lane,$(LANE_CHECK_ODB),$(LANE_CHAINS))

top-check: $(TOP_RESULTS)/$(TOP_CHECK_ODB)
	$(call check_level,kuusamo,$(TOP_CHECK_ODB),$(TOP_CHAINS))
