# ULSC build, check and hand-off targets. Run from the repository root.

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
SIGNOFF ?= signoff
THREADS ?= 8
SIGNOFF_JOBS ?= 6
CASE_NAMES = workload mixed errors swap weights_one backpressure core_reset ring_reset mbist ring

.PHONY: all test ci flow-checks unit model-test cases check-cases signoff-function signoff-early signoff signoff-tile signoff-top lint clean

all: test

# CI AND LOCAL CHECKS
test: ci

ci: model-test check-cases signoff-function flow-checks

# The flow's own make must run serially: its floorplan rules race under a parallel make.
flow-checks:
	$(MAKE) -j1 check-floorplan check-floorplan-bad signoff-early

model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed cases must equal what the model writes now.
check-cases:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	for case in $(CASE_NAMES); do diff -r -q tests/cases/$$case $(BUILD)/cases/$$case || exit 1; done

signoff-function:
	$(SIGNOFF) run signoff/ulsc_tile.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/ulsc_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS)

signoff-early: tile-gpl top-synth
	$(SIGNOFF) run signoff/ulsc_tile.toml --early $(TILE_GPL_ODB)
	$(SIGNOFF) run signoff/ulsc_top.toml --early $(TOP_SYNTH_V)

# Unit benches, outside CI. The engine bench runs at every lane count (R6).
unit:
	for lanes in 1 2 3; do LANES=$$lanes OUT=$(BUILD)/engine tb/unit/engine/run.sh || exit 1; done
	$(MAKE) -C tb/unit/tile all
	tb/unit/spine/run.sh
	tb/unit/ring/run.sh

lint:
	verilator --lint-only -Wno-fatal --top-module ulsc_top $$($(PYTHON) -c "import json;print(' '.join(json.load(open('designs/ulsc_top.json'))['files']))")

# FULL SIGN-OFF, OUTSIDE CI
signoff: signoff-tile signoff-top

signoff-tile: tile-final
	$(SIGNOFF) run signoff/ulsc_tile.toml

signoff-top: top-final
	$(SIGNOFF) run signoff/ulsc_top.toml

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/cases

include flow/flow.mk
include tb/bench.mk
