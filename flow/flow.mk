FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 8
PYTHON_EXE ?= python3
OPENROAD ?= openroad

# FLOW INVOCATION
# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the full list goes on
# the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(THREADS) PYTHON_EXE=$(PYTHON_EXE) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

TILE_WORK = $(abspath $(BUILD))/flow/ulsc_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/ulsc_tile/base
# The tile's final database is the ECO stage's (eco.mk), which follows the detailed route.
TILE_FINAL = $(TILE_WORK)/results/asap7/ulsc_tile/eco
TILE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ulsc_tile/config.mk WORK_HOME=$(TILE_WORK)

TOP_WORK = $(abspath $(BUILD))/flow/ulsc_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/ulsc_top/base
TOP_FINAL = $(TOP_WORK)/results/asap7/ulsc_top/eco
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ulsc_top/config.mk WORK_HOME=$(TOP_WORK) \
  ULSC_TILE_ABSTRACT=$(TILE_WORK)/abstract

TILE_GPL_ODB = $(TILE_RESULTS)/3_3_place_gp.odb
TILE_PLACE_ODB = $(TILE_RESULTS)/3_6_place_repair_timing.odb
TOP_SYNTH_V = $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACE_ODB = $(TOP_RESULTS)/3_place.odb

# Floorplan inputs that ORFS does not track. A change to any of them restarts from the floorplan.
TILE_FLOORPLAN_INPUTS = flow/ulsc_tile/config.mk flow/floorplan/floorplan.py flow/floorplan/settings.toml \
  flow/scripts/plan.tcl flow/scripts/tile_footprint.tcl flow/scripts/tile_tracks.tcl flow/scripts/tile_pins.tcl \
  flow/scripts/tile_macros.tcl flow/scripts/south_row.tcl flow/scripts/tile_pdn.tcl flow/scripts/tile_m6_straps.tcl flow/scripts/scan_swap.tcl
TOP_FLOORPLAN_INPUTS = flow/ulsc_top/config.mk flow/floorplan/floorplan.py flow/floorplan/settings.toml \
  flow/scripts/plan.tcl flow/scripts/top_pins.tcl flow/scripts/top_macros.tcl flow/scripts/south_row.tcl flow/scripts/top_pdn.tcl \
  flow/scripts/scan_swap.tcl

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-abstract tile-final
.PHONY: top-synth top-floorplan top-place top-final
.PHONY: check-floorplan check-floorplan-top check-floorplan-final check-floorplan-bad

# TILE
tile-synth:
	$(TILE_FLOW) synth

tile-floorplan: tile-synth
	@if [ -n "$$(find $(TILE_FLOORPLAN_INPUTS) -newer $(TILE_RESULTS)/2_1_floorplan.odb 2>/dev/null)" ]; then \
	  $(TILE_FLOW) clean_floorplan; fi
	$(TILE_FLOW) floorplan

tile-gpl: tile-floorplan
	$(TILE_FLOW) $(TILE_GPL_ODB)

# Placement ends with the flow's post-placement timing repair, whose database is the placed tile.
# The flow's clock tree step reads 3_place.odb, which the flow copies from the detailed placement
# before that repair, so the repaired database takes its place once it is newer.
tile-place: tile-floorplan
	$(TILE_FLOW) place
	$(TILE_FLOW) $(TILE_PLACE_ODB)
	if [ $(TILE_PLACE_ODB) -nt $(TILE_RESULTS)/3_place.odb ]; then cp $(TILE_PLACE_ODB) $(TILE_RESULTS)/3_place.odb; fi

tile-final: tile-place
	$(TILE_FLOW) finish

# Views of the tile for the top: from the placed tile once tile-place has run, else from the
# floorplan, which serves the top's synthesis.
tile-abstract: tile-floorplan
	mkdir -p $(TILE_WORK)/abstract
	for corner in all slow fast typ; do \
	  $(TILE_FLOW) $$([ $$corner = all ] || echo CORNERS=$$corner) ULSC_ABSTRACT_DIR=$(TILE_WORK)/abstract \
	    ULSC_ABSTRACT_CORNER=$$corner RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

# TOP
top-synth: tile-abstract
	$(TOP_FLOW) synth

# The top's floorplan and everything after it take the views of the routed tile after its ECO.
top-floorplan: tile-eco top-synth
	@if [ -n "$$(find $(TOP_FLOORPLAN_INPUTS) -newer $(TOP_RESULTS)/2_1_floorplan.odb 2>/dev/null)" ]; then \
	  $(TOP_FLOW) clean_floorplan; fi
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-final: top-place
	$(TOP_FLOW) finish

# FLOORPLAN AND SCAN TARGETS
# Utilization is reported at placement and judged only on the final database.
check-floorplan: tile-gpl
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py ulsc_tile $(TILE_GPL_ODB) flow/ulsc_tile/config.mk

check-floorplan-top: top-place
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py ulsc_top $(TOP_PLACE_ODB) flow/ulsc_top/config.mk

check-floorplan-final:
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py --final ulsc_tile $(TILE_FINAL)/6_final.odb flow/ulsc_tile/config.mk
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py --final ulsc_top $(TOP_FINAL)/6_final.odb flow/ulsc_top/config.mk

# The bad case breaks a copy of the placed tile, and the check must fail on it.
check-floorplan-bad: tile-gpl
	mkdir -p $(BUILD)/flow/floorplan_bad
	FLOORPLAN_SOURCE=$(TILE_GPL_ODB) FLOORPLAN_TARGET=$(BUILD)/flow/floorplan_bad/broken.odb \
	  $(OPENROAD) -exit -no_init tests/cases/floorplan_bad/break.tcl
	! $(OPENROAD) -exit -no_init -python scripts/check_floorplan.py ulsc_tile $(BUILD)/flow/floorplan_bad/broken.odb \
	  tests/cases/floorplan_bad/config.mk
