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
# routes, in a make process of its own, and takes the routed lane's views and GDS from
# its final files on. A level that fails in sign-off does not stop the others, so that
# one run lists every miss.
signoff:
	$(MAKE) lane-cts-views
	$(MAKE) lane-abstract & lane=$$!; $(MAKE) top-route; top=$$?; wait $$lane && test $$top -eq 0
	$(MAKE) top-final
	status=0; \
	$(SIGNOFF) run signoff/kuusamo_lane.toml -j $(JOBS) || status=1; \
	$(SIGNOFF) run signoff/kuusamo.toml -j $(JOBS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Views for chip integration: layout, abstract, timing, netlist, parasitics, constraints
HANDOFF_DIR = build/handoff
handoff: lane-final lane-abstract top-final
	mkdir -p $(HANDOFF_DIR)
	cp $(LANE_RESULTS)/kuusamo_lane.lef $(LANE_RESULTS)/kuusamo_lane_slow.lib $(LANE_RESULTS)/kuusamo_lane_fast.lib \
	  $(LANE_RESULTS)/kuusamo_lane_typical.lib $(HANDOFF_DIR)/
	for file in 6_final.gds 6_final.v 6_final.spef; do \
	  cp $(LANE_RESULTS)/$$file $(HANDOFF_DIR)/kuusamo_lane_$$file && \
	  cp $(TOP_RESULTS)/$$file $(HANDOFF_DIR)/kuusamo_$$file || exit 1; \
	done
	cp constraints/kuusamo.sdc constraints/kuusamo_func.sdc constraints/kuusamo_shift.sdc \
	  constraints/kuusamo_lane.sdc constraints/kuusamo_lane_func.sdc constraints/kuusamo_lane_shift.sdc \
	  $(HANDOFF_DIR)/

clean:
	rm -rf build/*

include flow/outline.mk
include flow/flow.mk
include checks.mk

# Picture of the placed lane for the README, drawn under a virtual display
lane-picture: $(LANE_RESULTS)/3_6_place_repair_timing.odb
	PICTURE_ODB=$< PICTURE_PNG=doc/images/lane_placed.png \
	  xvfb-run -a openroad -no_splash -exit flow/scripts/layout_picture.tcl

# Pictures of the routed levels for the README
.PHONY: routed-pictures
routed-pictures: $(LANE_RESULTS)/6_final.gds
	PICTURE_ODB=$(LANE_RESULTS)/6_final.odb PICTURE_PNG=doc/images/lane_routed.png PICTURE_ROUTED=1 \
	  xvfb-run -a openroad -no_splash -exit flow/scripts/layout_picture.tcl
	PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_PNG=doc/images/top_routed.png PICTURE_ROUTED=1 \
	  xvfb-run -a openroad -no_splash -exit flow/scripts/layout_picture.tcl

# Bump feed points of the top's drop analysis, from the die size
.PHONY: bumps
bumps: $(PYTHON_READY)
	$(PYTHON) scripts/bump_sources.py --width $(TOP_WIDTH) --height $(TOP_HEIGHT) \
	  --out signoff/kuusamo.bumps.toml
