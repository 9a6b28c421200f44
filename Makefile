# ULSC build, check and hand-off targets. Run from the repository root.

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
SIGNOFF ?= signoff
THREADS ?= 8
SIGNOFF_JOBS ?= 6
TOP_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
TILE_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
EARLY_SIGNOFF_JOBS ?= 6
TILE_SIGNOFF_NICE ?= 0
CASE_NAMES = workload mixed errors swap weights_one backpressure core_reset ring_reset mbist ring short_sections held_messages

.PHONY: all test ci formal flow-checks unit reset-bad model-test cases check-cases signoff-function signoff-function-tile
.PHONY: signoff-function-top signoff-early signoff-early-tile signoff-early-top tile-views-stand-in
.PHONY: signoff signoff-tile signoff-top flat-timing lint clean
.PHONY: bump-sources check-bump-sources check-bump-sources-bad unit-ci

all: test

# CI AND LOCAL CHECKS
test: ci

# The top's mutants wait about 14 minutes for the sign-off's equivalence model before their first
# run, so under make -j its checks start first, and the tile's checks, the flow and the short
# checks use the cores meanwhile (runs/ci_path.rst). The flow's longest chain is the tile's
# synthesis, floorplan and global placement.
ci: signoff-function-top signoff-function-tile flow-checks model-test check-cases check-bump-sources check-bump-sources-bad formal unit-ci

flow-checks: check-floorplan check-floorplan-bad signoff-early clock-skew-bad targets-bad port-stages-bad scan-shift-bad

# The ring node's read word is loaded before every read, so its reset value is never seen. The
# control port's skid valid may take any value in a core reset, since the skid's word is reset
# with it and a tile's decoder takes nothing from an idle descriptor bus.
formal:
	OUT=$(BUILD)/formal tb/formal/run.sh
	OUT=$(BUILD)/formal_control tb/formal/control_skid.sh

model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed cases must equal what the model writes now.
check-cases:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	for case in $(CASE_NAMES); do diff -r -q tests/cases/$$case $(BUILD)/cases/$$case || exit 1; done

# BUMP SOURCES
# The top's sign-off feeds each rail at the bumps of the floorplan plan, from a block at the end
# of its configuration that bump_sources.py writes. The committed block must equal what the script
# writes now. The bad case moves the VSS column next to the spine's axis onto its mirror image.
BUMP_SOURCES_BAD = $(BUILD)/bump_sources_bad

bump-sources:
	$(PYTHON) scripts/bump_sources.py --write signoff/ulsc_top.toml

check-bump-sources:
	$(PYTHON) scripts/bump_sources.py --check signoff/ulsc_top.toml

check-bump-sources-bad:
	mkdir -p $(BUMP_SOURCES_BAD)
	sed -f tests/cases/bump_sources_bad/mirror_vss_column.sed signoff/ulsc_top.toml > $(BUMP_SOURCES_BAD)/ulsc_top.toml
	$(call expect_failure,$(PYTHON) scripts/bump_sources.py --check $(BUMP_SOURCES_BAD)/ulsc_top.toml,\
	  $(BUMP_SOURCES_BAD)/check.log,^bump sources FAIL: .* differs from the plan.s in 27 lines)

# Each level's function checks, coverage included, in one sign-off call, whose cores the runs of
# the bench and coverage checks use while the mutant check builds its equivalence model. CI runs
# the tile's call at a lower priority (TILE_SIGNOFF_NICE), since it has time to spare and would
# otherwise slow the top's equivalence model and the tile's synthesis, which lie on CI's two
# longest paths.
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
FUNCTION_DIR = $(BUILD)/function

signoff-function: signoff-function-tile signoff-function-top

signoff-function-tile:
	nice -n $(TILE_SIGNOFF_NICE) $(SIGNOFF) run signoff/ulsc_tile.toml --only $(FUNCTION_CHECKS) -j $(TILE_SIGNOFF_JOBS) --out $(FUNCTION_DIR)/ulsc_tile

signoff-function-top:
	$(SIGNOFF) run signoff/ulsc_top.toml --only $(FUNCTION_CHECKS) -j $(TOP_SIGNOFF_JOBS) --out $(FUNCTION_DIR)/ulsc_top

# The top's early check needs only the top's netlist and the tile's views, so it runs beside the
# tile's global placement.
signoff-early: signoff-early-tile signoff-early-top

signoff-early-tile: tile-gpl
	$(SIGNOFF) run signoff/ulsc_tile.toml --early $(TILE_GPL_ODB) -D build=$(BUILD) -j $(EARLY_SIGNOFF_JOBS) --out $(BUILD)/signoff/ulsc_tile.early

signoff-early-top: top-synth tile-views-stand-in
	$(SIGNOFF) run signoff/ulsc_top.toml --early $(TOP_SYNTH_V) -D build=$(BUILD) -j $(EARLY_SIGNOFF_JOBS) --out $(BUILD)/signoff/ulsc_top.early

# The top's sign-off reads the tile's views where it expects the routed tile's, so the floorplan's
# views stand there until the routed tile has written its own.
tile-views-stand-in: tile-abstract-plan
	if [ ! -f $(TILE_VIEWS)/ulsc_tile.lef ]; then mkdir -p $(TILE_VIEWS) && cp $(TILE_VIEWS_PLAN)/* $(TILE_VIEWS)/; fi

# Unit benches, outside CI. The engine bench runs at every lane count (R6).
unit:
	for lanes in 1 2 3; do LANES=$$lanes OUT=$(BUILD)/engine tb/unit/engine/run.sh || exit 1; done
	$(MAKE) -C tb/unit/tile all
	tb/unit/spine/run.sh
	tb/unit/ring/run.sh
	tb/unit/reset/run.sh $(BUILD)/reset

# The ring bench, the tile's own-port bench and its deadline bench in CI: the bridge's answers
# around a core reset, the tile's ports in MBIST mode and the descriptor deadline are seen only
# there. The tile bench exits normally on a failure,
# so its verdict is read from the log.
UNIT_CI_DIR = $(abspath $(BUILD))/unit_ci
unit-ci:
	mkdir -p $(UNIT_CI_DIR)
	BUILD=$(UNIT_CI_DIR) tb/unit/ring/run.sh
	for bench in tile tile_identity; do \
	  $(MAKE) -C tb/unit/tile $$bench BUILD=$(UNIT_CI_DIR)/tile > $(UNIT_CI_DIR)/$$bench.log 2>&1 \
	    || { tail -20 $(UNIT_CI_DIR)/$$bench.log; exit 1; }; \
	  ! grep "BENCH FAIL" $(UNIT_CI_DIR)/$$bench.log && grep -q "^BENCH PASS" $(UNIT_CI_DIR)/$$bench.log \
	    || { echo "unit bench $$bench: no BENCH PASS"; exit 1; }; \
	  echo "unit $$bench: BENCH PASS"; \
	done
	$(MAKE) -C tb/unit/tile deadline BUILD=$(UNIT_CI_DIR)/tile > $(UNIT_CI_DIR)/deadline.log 2>&1 \
	  || { tail -20 $(UNIT_CI_DIR)/deadline.log; exit 1; }
	grep "^deadline" $(UNIT_CI_DIR)/deadline.log

# The frozen reset synchronizer, whose pins reset both stages, must fail the reset bench with
# copies that differ.
reset-bad:
	! tb/unit/reset/run.sh $(BUILD)/reset_bad tests/cases/reset_bad/pin_as_reset.patch
	grep -q "reset copies differ" $(BUILD)/reset_bad/seed1.log

lint:
	verilator --lint-only -Wno-fatal --top-module ulsc_top $$($(PYTHON) -c "import json;print(' '.join(json.load(open('designs/ulsc_top.json'))['files']))")

# FULL SIGN-OFF, OUTSIDE CI
# The command's verdict is OPEN while signoff/pending lists misses, and the project's own
# scripts run after it on the same layouts.
# The tile and the top are built side by side (flow/flow.mk), and the tile is signed off beside
# the top's route. The top's whole sign-off, whose DRC is most of its time, runs alone after.
signoff:
	$(MAKE) -j2 signoff-tile top-eco
	$(MAKE) signoff-top
	$(MAKE) flat-timing targets scan-shift-tile scan-shift-top tile-ir-landings

signoff-tile: tile-eco
	$(SIGNOFF) run signoff/ulsc_tile.toml

signoff-top: top-eco
	$(SIGNOFF) run signoff/ulsc_top.toml

# Flat timing of the subsystem from both levels' sign-off netlists and parasitics, one mode and
# corner a session, FLAT_JOBS sessions side by side (a session of the whole subsystem took about
# 20 minutes and 9 to 11 GB). FLAT_LEVELS = tile times the tile alone, flat the whole subsystem.
# Any failed session fails the target after the others end.
FLAT_DIR = $(BUILD)/flat_timing
FLAT_TILE_DIR ?= $(BUILD)/signoff/ulsc_tile
FLAT_TOP_DIR ?= $(BUILD)/signoff/ulsc_top
FLAT_JOBS ?= 2
FLAT_LEVELS ?= tile flat
flat-timing:
	mkdir -p $(FLAT_DIR)
	for level in $(FLAT_LEVELS); do for mode in func mbist shift; do for corner in slow fast; do \
	  echo $$level $$mode $$corner; done; done; done | xargs -P $(FLAT_JOBS) -L 1 sh -c '\
	  name=$$0.$$1.$$2; \
	  FLAT_LEVEL=$$0 FLAT_MODE=$$1 FLAT_CORNER=$$2 FLAT_TILE=$(FLAT_TILE_DIR) FLAT_TOP=$(FLAT_TOP_DIR) \
	    FLAT_REPORT=$(FLAT_DIR)/$$name.rpt sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$name.log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/$$name.log; echo "FLAT FAIL $$name"; exit 1; }; \
	  grep "^FLAT " $(FLAT_DIR)/$$name.rpt || { echo "FLAT FAIL $$name: no FLAT line"; exit 1; }'

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/cases

include flow/flow.mk
include flow/targets.mk
include flow/scan.mk
include flow/eco.mk
include flow/handoff.mk
include flow/records.mk
include tb/bench.mk
