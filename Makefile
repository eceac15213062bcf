# Kuusamo-CE build and checks

SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 4
EARLY_JOBS ?= $(JOBS)

LEVELS := kuusamo_lane kuusamo

.PHONY: ci test-model cases model function bench early signoff handoff clean lane-picture

# Continuous integration. The function checks of both levels run one after the other,
# beside the lane's flow, so that under make -j 3 the flow and its early checks go on
# while the mutants run.
ci: test-model lane-check ci-place early function

# Python with pytest, in a virtual environment of the build folder unless PYTHON is given
VENV = build/venv
PYTHON ?= $(VENV)/bin/python
PYTHON_READY = $(if $(filter $(VENV)/bin/python,$(PYTHON)),$(VENV)/bin/pytest)

$(VENV)/bin/pytest:
	python3 -m venv $(VENV)
	$(VENV)/bin/python -m pip install --quiet --disable-pip-version-check pytest

# Reference model
test-model: $(PYTHON_READY)
	$(PYTHON) -m pytest -q model/test_model.py

cases: $(PYTHON_READY)
	$(PYTHON) model/make_cases.py

# Protocol models, outside CI
model:
	bash model/run_models.sh

# Bench, coverage and mutants at both levels. The top's run goes on when the lane's fails,
# so that one run lists every miss.
function_run = TIMEFORMAT='function $(1): %0R s'; time $(SIGNOFF) run signoff/$(1).toml \
	--only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function_$(1)

function:
	status=0; \
	$(call function_run,kuusamo_lane) || status=1; \
	$(call function_run,kuusamo) || status=1; \
	exit $$status

bench:
	$(SIGNOFF) run signoff/kuusamo_lane.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench_kuusamo_lane
	$(SIGNOFF) run signoff/kuusamo.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench_kuusamo

# Constraints and taps of both levels before routing: the lane as CI placed it, the top
# as synthesized against the lane's view from that placement
.PHONY: early-kuusamo_lane early-kuusamo
early: early-kuusamo_lane early-kuusamo

early-kuusamo_lane: lane-place
	$(SIGNOFF) run signoff/kuusamo_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb -j $(EARLY_JOBS) \
	  --out build/signoff/early_kuusamo_lane

early-kuusamo: top-synth-early
	$(SIGNOFF) run signoff/kuusamo.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(EARLY_JOBS) \
	  --out build/signoff/early_kuusamo

# Every level from RTL to GDS, then sign-off at each level and the own checks. The top
# is built to its detailed routing on the lane's views after its tree while the lane
# routes and is signed off, in a make process of its own, and takes the routed lane's
# views and GDS from its final files on. The top's sign-off runs alone, with
# TOP_SIGNOFF_JOBS. A level that fails in sign-off does not stop the others, so that one
# run lists every miss; a level that fails to build stops the run.
TOP_SIGNOFF_JOBS ?= 8
signoff:
	$(MAKE) lane-cts-views
	status=0; \
	{ $(MAKE) lane-abstract || exit 2; $(SIGNOFF) run signoff/kuusamo_lane.toml -j $(JOBS) || exit 1; } & lane=$$!; \
	$(MAKE) top-route; top=$$?; \
	wait $$lane; lane_status=$$?; \
	if [ $$top -ne 0 ] || [ $$lane_status -eq 2 ]; then exit 1; fi; \
	if [ $$lane_status -ne 0 ]; then status=1; fi; \
	$(MAKE) top-final || exit 1; \
	$(SIGNOFF) run signoff/kuusamo.toml -j $(TOP_SIGNOFF_JOBS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/*

include flow/outline.mk
include flow/flow.mk
include checks.mk

# Views for chip integration: GDS, abstracts, the lane's timing views, netlists, sign-off's
# parasitics at each corner and the constraints of each mode, with their manifest
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
RUN ?=
TOP_ABSTRACT = $(TOP_FINAL_RESULTS)/kuusamo.lef
CORNER_NAMES = SS TT FF

.PHONY: handoff handoff-files top-abstract
handoff: lane-abstract top-final top-abstract $(SIGNOFF_DIR)/kuusamo/report.json
	$(MAKE) --no-print-directory handoff-files

top-abstract: $(TOP_ABSTRACT)

$(TOP_ABSTRACT): $(TOP_FINAL_RESULTS)/6_eco.odb
	ABSTRACT_ODB=$(TOP_FINAL_RESULTS)/6_final.odb ABSTRACT_LEF=$@ \
	  openroad -no_splash -exit -threads 1 $(PROJECT_DIR)/scripts/top_abstract.tcl

# The hand-off takes the parasitics of sign-off's run, so a level is signed off again
# when its final layout is newer than its report. A level that fails sign-off is still
# handed off, and the manifest carries its verdict.
$(SIGNOFF_DIR)/kuusamo_lane/report.json: $(LANE_RESULTS)/6_eco.odb
	-$(SIGNOFF) run signoff/kuusamo_lane.toml -j $(JOBS)

$(SIGNOFF_DIR)/kuusamo/report.json: $(TOP_FINAL_RESULTS)/6_eco.odb $(SIGNOFF_DIR)/kuusamo_lane/report.json
	-$(SIGNOFF) run signoff/kuusamo.toml -j $(JOBS)

# handoff_level LEVEL, RESULTS: the views of a level that both levels have
handoff_level = $(1)/$(1).gds=$(2)/6_final.gds $(1)/$(1).v=$(2)/6_final.v \
	$(foreach corner,$(CORNER_NAMES),$(1)/$(1)_$(corner).spef=$(SIGNOFF_DIR)/$(1)/parasitics/$(corner).spef)

HANDOFF_VIEWS = $(call handoff_level,kuusamo_lane,$(LANE_RESULTS)) $(call handoff_level,kuusamo,$(TOP_FINAL_RESULTS)) \
	kuusamo_lane/kuusamo_lane.lef=$(LANE_RESULTS)/kuusamo_lane.lef kuusamo/kuusamo.lef=$(TOP_ABSTRACT) \
	$(foreach corner,slow typical fast,kuusamo_lane/kuusamo_lane_$(corner).lib=$(LANE_RESULTS)/kuusamo_lane_$(corner).lib) \
	$(foreach file,$(addsuffix .sdc,kuusamo kuusamo_func kuusamo_shift kuusamo_lane kuusamo_lane_func kuusamo_lane_shift), \
	  constraints/$(file)=$(PROJECT_DIR)/constraints/$(file))

# Copy the views and write the manifest, from the files as they stand. Sign-off's
# parasitics name the nets of its own export of the final database, so the netlist
# handed off must equal that export.
handoff-files:
	$(PYTHON) scripts/handoff.py --out $(HANDOFF_DIR) --build $(BUILD_DIR) --run '$(RUN)' \
	  $(addprefix --view ,$(HANDOFF_VIEWS)) \
	  $(foreach level,$(LEVELS),--signoff $(level)=$(SIGNOFF_DIR)/$(level)) \
	  --same $(LANE_RESULTS)/6_final.v=$(SIGNOFF_DIR)/kuusamo_lane/layout/final.v \
	  --same $(TOP_FINAL_RESULTS)/6_final.v=$(SIGNOFF_DIR)/kuusamo/layout/final.v

# Picture of the placed lane for the README, drawn under a virtual display
lane-picture: $(LANE_RESULTS)/3_6_place_repair_timing.odb
	PICTURE_ODB=$< PICTURE_PNG=doc/images/lane_placed.png \
	  xvfb-run -a openroad -no_splash -exit flow/scripts/layout_picture.tcl

# Pictures of the routed levels for the README
.PHONY: routed-pictures
routed-pictures: $(LANE_RESULTS)/6_final.gds
	PICTURE_ODB=$(LANE_RESULTS)/6_final.odb PICTURE_PNG=doc/images/lane_routed.png PICTURE_ROUTED=1 \
	  xvfb-run -a openroad -no_splash -exit flow/scripts/layout_picture.tcl
	PICTURE_ODB=$(TOP_FINAL_RESULTS)/6_final.odb PICTURE_PNG=doc/images/top_routed.png PICTURE_ROUTED=1 \
	  xvfb-run -a openroad -no_splash -exit flow/scripts/layout_picture.tcl

# Bump feed points of the top's drop analysis, from the die size
.PHONY: bumps
bumps: $(PYTHON_READY)
	$(PYTHON) scripts/bump_sources.py --width $(TOP_WIDTH) --height $(TOP_HEIGHT) \
	  --out signoff/kuusamo.bumps.toml
