# Kuusamo-CE build and checks

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 4

LEVELS := kuusamo_lane kuusamo

.PHONY: ci test-model cases model bench early signoff clean

# Continuous integration
ci: test-model bench lane-ci-place early floorplan-check

# Reference model
test-model:
	$(PYTHON) -m pytest -q model/test_model.py

cases:
	$(PYTHON) model/make_cases.py

# Protocol models, outside CI
model:
	bash model/run_models.sh

# Testbench at both levels
bench:
	$(SIGNOFF) run signoff/kuusamo_lane.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench_kuusamo_lane
	$(SIGNOFF) run signoff/kuusamo.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench_kuusamo

clean:
	rm -rf build/*

include flow/flow.mk
