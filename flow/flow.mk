FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 8
PYTHON_EXE ?= python3
OPENROAD ?= openroad

# FLOW INVOCATION
# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the full list goes on
# the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The flow's own rules race under a parallel make, so each call runs them one at a time, while the
# tile and the top may run side by side.
# The global router assigns layers with each wire's resistance in view (ENABLE_RESISTANCE_AWARE),
# at both levels and in every incremental route after a repair. Without it the top's held reset
# wire from the west pin ran 207 um on M2 (46 ohm/um in the flow's estimate) and missed the reset
# bound by 53.5 ps at global route; with it the wire runs on M6 and that stage meets setup.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(THREADS) PYTHON_EXE=$(PYTHON_EXE) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" ENABLE_RESISTANCE_AWARE=1

# The flow's run target does not time its session as the flow's own steps do, so each session run
# through it here is timed in the same format and the line added to its log, for the stage
# timeline (make timeline-tile).
TIMED_FORMAT = Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.
timed = mkdir -p $(dir $(1)) && /usr/bin/time -a -o $(1) -f '$(TIMED_FORMAT)'

TILE_WORK = $(abspath $(BUILD))/flow/ulsc_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/ulsc_tile/base
# The tile's final database is the ECO stage's (eco.mk), which follows the detailed route.
TILE_FINAL = $(TILE_WORK)/results/asap7/ulsc_tile/eco
TILE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ulsc_tile/config.mk WORK_HOME=$(TILE_WORK)

TOP_WORK = $(abspath $(BUILD))/flow/ulsc_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/ulsc_top/base
TOP_FINAL = $(TOP_WORK)/results/asap7/ulsc_top/eco
# The top takes the tile's views from its floorplan up to placement, from its tree for the top's
# tree and route, and from the routed tile for the ECO and sign-off. The LEF is the same in all
# three, since pins and obstructions come from the floorplan.
TILE_VIEWS_PLAN = $(TILE_WORK)/abstract_plan
TILE_VIEWS_TREE = $(TILE_WORK)/abstract_tree
TILE_VIEWS = $(TILE_WORK)/abstract
TOP_THREADS ?= 4
TOP_FLOW_BASE = $(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/ulsc_top/config.mk WORK_HOME=$(TOP_WORK) \
  ULSC_TILE_GDS=$(TILE_FINAL)/6_final.gds
TOP_FLOW = $(TOP_FLOW_BASE) ULSC_TILE_ABSTRACT=$(TILE_VIEWS_PLAN)
TOP_FLOW_TREE = $(TOP_FLOW_BASE) ULSC_TILE_ABSTRACT=$(TILE_VIEWS_TREE)
TOP_FLOW_ROUTED = $(TOP_FLOW_BASE) ULSC_TILE_ABSTRACT=$(TILE_VIEWS)

TILE_GPL_ODB = $(TILE_RESULTS)/3_3_place_gp.odb
TILE_PLACE_ODB = $(TILE_RESULTS)/3_6_place_repair_timing.odb
TOP_SYNTH_V = $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACE_ODB = $(TOP_RESULTS)/3_place.odb

# Floorplan inputs that ORFS does not track. A change to the content of any of them restarts from
# the floorplan. Their hash is kept beside the floorplan, since a commit that changes a file and a
# later one that restores it give it a new date but the same content. A floorplan without a hash
# falls back to the dates.
TILE_FLOORPLAN_INPUTS = flow/ulsc_tile/config.mk flow/floorplan/floorplan.py flow/floorplan/settings.toml \
  flow/scripts/plan.tcl flow/scripts/tile_footprint.tcl flow/scripts/tile_tracks.tcl flow/scripts/tile_pins.tcl \
  flow/scripts/tile_macros.tcl flow/scripts/south_row.tcl flow/scripts/tile_pdn.tcl flow/scripts/tile_m6_straps.tcl flow/scripts/scan_swap.tcl
TOP_FLOORPLAN_INPUTS = flow/ulsc_top/config.mk flow/floorplan/floorplan.py flow/floorplan/settings.toml \
  flow/scripts/plan.tcl flow/scripts/top_pins.tcl flow/scripts/top_macros.tcl flow/scripts/south_row.tcl flow/scripts/top_pdn.tcl \
  flow/scripts/top_reserved_tracks.tcl flow/scripts/scan_swap.tcl

floorplan_restart = if [ -f $(2)/2_1_floorplan.odb ]; then \
	  if [ -f $(2)/floorplan_inputs.sha1 ]; then \
	    [ "$$(cat $(1) | sha1sum)" = "$$(cat $(2)/floorplan_inputs.sha1)" ] || $(3) clean_floorplan; \
	  elif [ -n "$$(find $(1) -newer $(2)/2_1_floorplan.odb 2>/dev/null)" ]; then $(3) clean_floorplan; fi; fi

.PHONY: restore-mtime tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-grt tile-final
.PHONY: tile-abstract-plan tile-abstract-tree tile-abstract
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final
.PHONY: check-floorplan check-floorplan-top check-floorplan-final check-floorplan-bad check-floorplan-top-bad

# A checkout gives every file a new date. Files that match the commit take the commit's date, so
# that a stage is built again only when its inputs' content has changed.
restore-mtime:
	$(PYTHON_EXE) scripts/restore_mtime.py

# TILE
tile-synth: restore-mtime
	$(TILE_FLOW) synth

tile-floorplan: tile-synth
	@$(call floorplan_restart,$(TILE_FLOORPLAN_INPUTS),$(TILE_RESULTS),$(TILE_FLOW))
	$(TILE_FLOW) floorplan
	cat $(TILE_FLOORPLAN_INPUTS) | sha1sum > $(TILE_RESULTS)/floorplan_inputs.sha1

tile-gpl: tile-floorplan
	$(TILE_FLOW) $(TILE_GPL_ODB)

# Placement ends with the flow's post-placement timing repair, whose database is the placed tile.
# The flow's clock tree step reads 3_place.odb, which the flow copies from the detailed placement
# before that repair, so the repaired database takes its place once it is newer.
tile-place: tile-floorplan
	$(TILE_FLOW) place
	$(TILE_FLOW) $(TILE_PLACE_ODB)
	if [ $(TILE_PLACE_ODB) -nt $(TILE_RESULTS)/3_place.odb ]; then cp $(TILE_PLACE_ODB) $(TILE_RESULTS)/3_place.odb; fi

tile-cts: tile-place
	$(TILE_FLOW) cts

tile-grt: tile-cts
	$(TILE_FLOW) grt

tile-final: tile-grt
	$(TILE_FLOW) finish

# VIEWS OF THE TILE
# Each corner's Liberty is written in a session of its own, since with several corners loaded the
# fast view gets the slow clock-to-output. A view set is written again only when its database is
# newer than its last Liberty. The routed tile's views take sign-off's parasitics of their corner
# where sign-off has extracted the same database since, else the flow's own extraction.
TILE_SIGNOFF_PARASITICS = $(abspath $(BUILD))/signoff/ulsc_tile/parasitics
define tile_views
	mkdir -p $(1)
	if [ ! -f $(1)/ulsc_tile_typ.lib ] || [ $(2) -nt $(1)/ulsc_tile_typ.lib ]; then \
	  for corner in all slow fast typ; do \
	    spef=$(TILE_SIGNOFF_PARASITICS)/$$(case $$corner in slow) echo SS;; fast) echo FF;; *) echo TT;; esac).spef; \
	    [ $$corner != all ] && [ $(4) = routed ] && [ $$spef -nt $(2) ] || spef=; \
	    $(call timed,$(TILE_WORK)/logs/asap7/ulsc_tile/base/$(3)_$$corner.log) \
	    $(TILE_FLOW) $$([ $$corner = all ] || echo CORNERS=$$corner) ULSC_ABSTRACT_DIR=$(1) ULSC_ABSTRACT_SPEF=$$spef \
	      ULSC_ABSTRACT_CORNER=$$corner ULSC_ABSTRACT_DB=$(2) RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_abstract.tcl \
	      RUN_LOG_NAME_STEM=$(3)_$$corner run || exit 1; \
	  done; \
	fi
endef

tile-abstract-plan: tile-floorplan
	$(call tile_views,$(TILE_VIEWS_PLAN),$(TILE_RESULTS)/2_floorplan.odb,abstract_plan,plan)

tile-abstract-tree: tile-cts
	$(call tile_views,$(TILE_VIEWS_TREE),$(TILE_RESULTS)/4_cts.odb,abstract_tree,tree)

tile-abstract: tile-eco
	$(call tile_views,$(TILE_VIEWS),$(TILE_FINAL)/6_final.odb,abstract,routed)

# TOP
# The top runs beside the tile: synthesis and placement on the floorplan's views, the tree and
# the route on the views after the tile's tree, and the ECO on the routed tile's views. Only the
# merged GDS waits for the routed tile.
top-synth: tile-abstract-plan
	$(TOP_FLOW) synth

top-floorplan: top-synth
	@$(call floorplan_restart,$(TOP_FLOORPLAN_INPUTS),$(TOP_RESULTS),$(TOP_FLOW))
	$(TOP_FLOW) floorplan
	cat $(TOP_FLOORPLAN_INPUTS) | sha1sum > $(TOP_RESULTS)/floorplan_inputs.sha1

top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place tile-abstract-tree
	$(TOP_FLOW_TREE) cts

top-grt: top-cts
	$(TOP_FLOW_TREE) grt

top-route: top-grt
	$(TOP_FLOW_TREE) route

top-final: top-route tile-eco
	$(TOP_FLOW_TREE) finish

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

# The top's bad case lays one routed wire on a reserved M6 track over a tile in a copy of the
# top's floorplan, and the check must find it there.
check-floorplan-top-bad: top-floorplan
	mkdir -p $(BUILD)/flow/floorplan_bad
	FLOORPLAN_SOURCE=$(TOP_RESULTS)/2_floorplan.odb FLOORPLAN_TARGET=$(BUILD)/flow/floorplan_bad/top_reserved_wire.odb \
	  $(OPENROAD) -exit -no_init tests/cases/floorplan_bad/top_reserved_wire.tcl
	$(call expect_failure,$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py ulsc_top \
	  $(BUILD)/flow/floorplan_bad/top_reserved_wire.odb flow/ulsc_top/config.mk,\
	  $(BUILD)/flow/floorplan_bad/top_check.log,^FAIL m6_reservation: rst_n .* M6 wire .* over tile 0 is on or next to the reserved track)
