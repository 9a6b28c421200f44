BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
TILE_RESULTS ?= $(BUILD)/flow/ulsc_tile/results/asap7/ulsc_tile/base
TOP_RESULTS ?= $(BUILD)/flow/ulsc_top/results/asap7/ulsc_top/base
TILE_WORK ?= $(BUILD)/flow/ulsc_tile
TILE_FINAL ?= $(BUILD)/flow/ulsc_tile/results/asap7/ulsc_tile/eco
TOP_FINAL ?= $(BUILD)/flow/ulsc_top/results/asap7/ulsc_top/eco

# TARGETS THAT SIGNOFF DOES NOT MEASURE
# Each reads the final databases and netlists by default. Tile utilization and the M6
# reservation are judged by check_floorplan on the final databases (check-floorplan-final).
# The MBIST cycle limit is judged by the bench's mbist run, which sign-off runs.
TARGETS_BUILD = $(BUILD)/targets
TARGETS_TILE_ODB ?= $(TILE_FINAL)/6_final.odb
TARGETS_TOP_ODB ?= $(TOP_FINAL)/6_final.odb
TARGETS_TILE_V ?= $(TILE_FINAL)/6_final.v
TARGETS_TOP_V ?= $(TOP_FINAL)/6_final.v
TARGETS_TILE_LEF ?= $(TILE_WORK)/abstract/ulsc_tile.lef

.PHONY: targets slvt-share channel-width port-stages port-stages-bad macro-read scan-balance mbist-report mbist-release
.PHONY: fourstate fourstate-bad targets-bad

targets: slvt-share channel-width port-stages macro-read scan-balance check-floorplan-final fourstate mbist-report \
  top-ir supply-symmetry

slvt-share:
	$(OPENROAD) -exit -no_init -python scripts/targets/slvt_share.py $(TARGETS_TILE_ODB) $(TARGETS_TOP_ODB)

channel-width:
	$(OPENROAD) -exit -no_init -python scripts/targets/channel_width.py $(TARGETS_TOP_ODB)

# The register count on the netlists cannot show a ready that waits for the station's grant, so
# the egress handshake is also run on the spine's RTL with stand-in tiles, and every beat's
# latency from its tile's output register to eg_valid is held to the same bound.
port-stages:
	$(PYTHON) scripts/targets/port_stages.py $(TARGETS_TOP_V) $(TARGETS_TILE_V)
	tb/port_latency/run.sh $(TARGETS_BUILD)/port_latency

# The frozen merge station, whose idle grant takes the partner's header an edge late.
port-stages-bad:
	mkdir -p $(TARGETS_BAD)
	$(call expect_failure,tb/port_latency/run.sh $(TARGETS_BAD)/port_latency tests/cases/targets_bad/station_idle_grant.patch,\
	  $(TARGETS_BAD)/port_latency.log,^egress handshake: .* worst 4 edges .* FAIL$$)

macro-read:
	$(PYTHON) scripts/targets/macro_read.py $(TARGETS_TILE_V)

scan-balance:
	$(PYTHON) scripts/targets/scan_balance.py ulsc_tile $(TARGETS_TILE_V)
	$(PYTHON) scripts/targets/scan_balance.py ulsc_top $(TARGETS_TOP_V) --lef $(TARGETS_TILE_LEF)

# FOUR-STATE SIMULATION
fourstate:
	tb/fourstate/run.sh $(TARGETS_BUILD)/fourstate

# MBIST RESULTS
# The bench's mbist run, and its results as a table in runs/.
mbist-report:
	mkdir -p $(TARGETS_BUILD)
	$(MAKE) --no-print-directory -f tb/bench.mk BENCH_DIR=$(TARGETS_BUILD)/bench run TEST=mbist > $(TARGETS_BUILD)/mbist.log 2>&1 \
	  || (tail -20 $(TARGETS_BUILD)/mbist.log; exit 1)
	changed=$$(for path in rtl tb tests/cases/mbist; do git diff --quiet HEAD -- $$path || echo $$path/; done | paste -sd ' ' -); \
	$(PYTHON) scripts/targets/mbist_report.py $(TARGETS_BUILD)/mbist.log --out runs/mbist_results.rst \
	  --commit "commit $$(git rev-parse --short HEAD)$${changed:+ with uncommitted changes in $$changed}"

# MBIST ON THE RELEASE NETLISTS
# Sign-off's gatesim runs the bench's mbist run on each level's final netlist: at the tile, the
# eight copies are the tile's netlist below the spine's RTL; at the top, the spine's netlist with
# the tiles as their RTL. No run has both levels' netlists at once. The tables are read from the
# first random start's log of each; RELEASE_RUN names the databases.
RELEASE_RUN ?=
MBIST_GATES_LOG = gatesim/final/run.test=mbist.seed1.log
mbist-release:
	@test -n "$(RELEASE_RUN)" || { echo "MBIST REPORT FAIL name the databases: RELEASE_RUN='tile run N, top run M'"; exit 1; }
	$(PYTHON) scripts/targets/mbist_report.py $(BUILD)/signoff/ulsc_tile/$(MBIST_GATES_LOG) --out runs/mbist_release_tile.rst \
	  --run "signoff run signoff/ulsc_tile.toml (gatesim, final netlist, first random start)" --commit "$(RELEASE_RUN)"
	$(PYTHON) scripts/targets/mbist_report.py $(BUILD)/signoff/ulsc_top/$(MBIST_GATES_LOG) --out runs/mbist_release_top.rst \
	  --run "signoff run signoff/ulsc_top.toml (gatesim, final netlist, first random start)" --commit "$(RELEASE_RUN)"

# TOP STATIC DROP
# Each tile draws its sign-off power over its supply pin shapes, the M7 landings, and each rail
# is fed at the plan's bumps as in sign-off (top_ir.tcl). The bad case draws the tiles' power at
# the middles of whole M6 straps, the view before the landings, and must fail.
# TOP_IR_TILE_LEF reads another tile view on a database built with the older one, and
# TOP_IR_SOURCES = pins feeds the rails over the whole M9 straps, as before the bumps.
TOP_IR_LIMIT_PCT = 2.0
TOP_IR_TILE_REPORT ?= $(BUILD)/signoff/ulsc_tile/report.json
TOP_IR_TILE_LEF ?=
TOP_IR_SOURCES ?= bumps
top_ir = FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON) ULSC_ROOT=$(CURDIR) TOP_IR_OUT=$(1) TOP_IR_SPREAD=$(2) \
  TOP_IR_SOURCES=$(TOP_IR_SOURCES) TOP_IR_LIMIT_PCT=$(TOP_IR_LIMIT_PCT) \
  TOP_IR_ODB=$(TARGETS_TOP_ODB) TOP_IR_SDC=constraints/ulsc_top.func.sdc TOP_IR_TILE_REPORT=$(TOP_IR_TILE_REPORT) \
  TOP_IR_TILE_LEF=$(TOP_IR_TILE_LEF) \
  $(OPENROAD) -exit -no_init scripts/targets/top_ir.tcl

.PHONY: top-ir top-ir-bad

top-ir:
	mkdir -p $(TARGETS_BUILD)
	$(call top_ir,$(TARGETS_BUILD)/top_ir,1) > $(TARGETS_BUILD)/top_ir.log 2>&1; status=$$?; \
	  grep '^TOP_IR' $(TARGETS_BUILD)/top_ir.log || tail -20 $(TARGETS_BUILD)/top_ir.log; exit $$status

top-ir-bad:
	mkdir -p $(TARGETS_BAD)
	$(call expect_failure,$(call top_ir,$(TARGETS_BAD)/top_ir,0),$(TARGETS_BAD)/top_ir.log,^TOP_IR FAIL against)

# TILE STATIC DROP AT THE M7 LANDINGS
# The tile is fed only where the top's M7 straps land on its M6 straps, and its view states its
# supply pins there (tile_ir_landings.tcl). The run also reads the tile fed over the whole straps.
TILE_IR_LIMIT_PCT = 1.0
TILE_IR_ODB ?= $(TARGETS_TILE_ODB)
TILE_IR_SDC ?= $(dir $(TILE_IR_ODB))6_final.sdc

.PHONY: tile-ir-landings

tile-ir-landings:
	mkdir -p $(TARGETS_BUILD)
	FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON) ULSC_ROOT=$(CURDIR) TILE_IR_OUT=$(TARGETS_BUILD)/tile_ir_landings \
	  TILE_IR_LIMIT_PCT=$(TILE_IR_LIMIT_PCT) TILE_IR_ODB=$(TILE_IR_ODB) TILE_IR_SDC=$(TILE_IR_SDC) \
	  $(OPENROAD) -exit -no_init scripts/targets/tile_ir_landings.tcl > $(TARGETS_BUILD)/tile_ir_landings.log 2>&1; \
	  status=$$?; grep '^TILE_IR' $(TARGETS_BUILD)/tile_ir_landings.log || tail -20 $(TARGETS_BUILD)/tile_ir_landings.log; \
	  exit $$status

# TOP SUPPLY SYMMETRY
# The M7 straps and their cuts onto the tiles' M6 supply pins, in each tile's own coordinates,
# must be the same in every copy, R0 or MY. Both targets read the top's floorplan databases; the
# bad case builds the uniform M7 straps of top runs 30 to 32 on the floorplan before its grid.
SUPPLY_SYMMETRY_ODB ?= $(TARGETS_TOP_ODB)
SUPPLY_SYMMETRY_BAD = $(TARGETS_BUILD)/supply_symmetry_bad

.PHONY: supply-symmetry supply-symmetry-bad

supply-symmetry:
	$(OPENROAD) -exit -no_init -python scripts/supply_symmetry.py $(SUPPLY_SYMMETRY_ODB)

supply-symmetry-bad:
	mkdir -p $(SUPPLY_SYMMETRY_BAD)
	SUPPLY_SOURCE=$(TOP_RESULTS)/2_3_floorplan_tapcell.odb SUPPLY_TARGET=$(SUPPLY_SYMMETRY_BAD)/old_grid.odb \
	  $(OPENROAD) -exit -no_init tests/cases/supply_symmetry_bad/old_grid.tcl > $(SUPPLY_SYMMETRY_BAD)/old_grid.log 2>&1 \
	  || { tail -20 $(SUPPLY_SYMMETRY_BAD)/old_grid.log; exit 1; }
	$(call expect_failure,$(OPENROAD) -exit -no_init -python scripts/supply_symmetry.py $(SUPPLY_SYMMETRY_BAD)/old_grid.odb,\
	  $(SUPPLY_SYMMETRY_BAD)/check.log,^supply symmetry FAIL)

# BAD INPUTS
# Each script must reach its own verdict on its bad input and fail, so a crash or an unread
# file does not count.
expect_failure = $(1) > $(2) 2>&1; status=$$?; cat $(2); \
  if [ $$status -eq 0 ] || ! grep -q -E '$(3)' $(2); then echo "expected a failure matching: $(3)"; exit 1; fi

TARGETS_BAD = $(TARGETS_BUILD)/bad

# The folder is shared with the other bad cases, which may run beside this one under make -j, so
# only its own databases are removed.
targets-bad:
	mkdir -p $(TARGETS_BAD)
	for level in ulsc_tile ulsc_top; do \
	  rm -f $(TARGETS_BAD)/$$level.odb; \
	  TARGETS_LEVEL=$$level TARGETS_DATABASE=$(TARGETS_BAD)/$$level.odb \
	    $(OPENROAD) -exit -no_init tests/cases/targets_bad/databases.tcl > $(TARGETS_BAD)/$$level.log 2>&1 \
	    || { cat $(TARGETS_BAD)/$$level.log; exit 1; }; \
	done
	$(call expect_failure,$(OPENROAD) -exit -no_init -python scripts/targets/slvt_share.py \
	  $(TARGETS_BAD)/ulsc_tile.odb $(TARGETS_BAD)/ulsc_top.odb,$(TARGETS_BAD)/slvt.log,^slvt ulsc_tile: .* FAIL$$)
	$(call expect_failure,$(OPENROAD) -exit -no_init -python scripts/targets/channel_width.py \
	  $(TARGETS_BAD)/ulsc_top.odb,$(TARGETS_BAD)/channels.log,^channels: widest .* FAIL$$)
	$(call expect_failure,$(PYTHON) scripts/targets/port_stages.py tests/cases/targets_bad/stages_top.v \
	  tests/cases/targets_bad/stages_tile.v,$(TARGETS_BAD)/stages.log,^ingress stages: .* 4 \(limit 3\) FAIL$$)
	$(call expect_failure,$(PYTHON) scripts/targets/macro_read.py tests/cases/targets_bad/macro_read_tile.v \
	  --macros 2,$(TARGETS_BAD)/macro_read.log,^macro read: 0 of 2 .* FAIL$$)
	$(call expect_failure,$(PYTHON) scripts/targets/scan_balance.py ulsc_tile tests/cases/targets_bad/scan_unbalanced.v,\
	  $(TARGETS_BAD)/scan.log,^scan chains ulsc_tile: .* FAIL$$)
	$(call expect_failure,$(PYTHON) scripts/targets/mbist_report.py tests/cases/targets_bad/mbist_failed.txt \
	  --out $(TARGETS_BAD)/mbist_results.rst,$(TARGETS_BAD)/mbist.log,^FAIL the run ended with BENCH FAIL)

# Reset taken out of one register of the spine, in a copy of the RTL.
fourstate-bad:
	$(call expect_failure,tb/fourstate/run.sh $(TARGETS_BUILD)/fourstate_bad tests/cases/targets_bad/fourstate_no_reset.patch,\
	  $(TARGETS_BUILD)/fourstate_bad.log,^unknown at clk cycle)

# CLOCK INSERTION DELAY AND SKEW
# The level's database after its clock tree by default; CLOCK_SKEW_SPEF names slow-corner
# parasitics, else they are estimated from the placement.
CLOCK_SKEW_LEVEL ?= ulsc_tile
CLOCK_SKEW_ODB ?= $(TILE_RESULTS)/4_cts.odb
CLOCK_SKEW_SPEF ?=
CLOCK_SKEW_TILE_LIB ?= $(TILE_WORK)/abstract/ulsc_tile_slow.lib
CLOCK_SKEW_BAD = $(BUILD)/flow/clock_skew_bad
clock_skew = FLOW_HOME=$(FLOW_HOME) CLOCK_SKEW_LEVEL=$(1) CLOCK_SKEW_ODB=$(2) CLOCK_SKEW_SPEF=$(CLOCK_SKEW_SPEF) \
  CLOCK_SKEW_TILE_LIB=$(CLOCK_SKEW_TILE_LIB) $(3) $(OPENROAD) -exit -no_init scripts/clock_skew.tcl

.PHONY: clock-skew clock-skew-bad

clock-skew:
	$(call clock_skew,$(CLOCK_SKEW_LEVEL),$(CLOCK_SKEW_ODB))

# The placed tile with its clock port cut off from every load, the placed tile with every other
# port cut from its net, an unknown corner, and at the top a tile view from before the tile's tree (mean register
# latency 0) and a tile view of the fast corner where the slow one is wanted. The last three stop before the
# database is read.
clock-skew-bad: tile-gpl
	mkdir -p $(CLOCK_SKEW_BAD)
	CLOCK_SKEW_SOURCE=$(TILE_GPL_ODB) CLOCK_SKEW_TARGET=$(CLOCK_SKEW_BAD)/cut.odb \
	  $(OPENROAD) -exit -no_init tests/cases/clock_skew_bad/cut_clock.tcl
	$(call expect_failure,$(call clock_skew,ulsc_tile,$(CLOCK_SKEW_BAD)/cut.odb),$(CLOCK_SKEW_BAD)/clock_skew.log,^clock_skew result FAIL [0-9]+ clock pins not reached by any clock)
	CLOCK_SKEW_SOURCE=$(TILE_GPL_ODB) CLOCK_SKEW_TARGET=$(CLOCK_SKEW_BAD)/ports_cut.odb \
	  $(OPENROAD) -exit -no_init tests/cases/clock_skew_bad/cut_ports.tcl
	$(call expect_failure,$(call clock_skew,ulsc_tile,$(CLOCK_SKEW_BAD)/ports_cut.odb),\
	  $(CLOCK_SKEW_BAD)/ports.log,^clock_skew result FAIL no register on a port path of clk$$)
	$(call expect_failure,$(call clock_skew,ulsc_tile,$(TILE_GPL_ODB),CLOCK_SKEW_CORNER=worst),\
	  $(CLOCK_SKEW_BAD)/corner.log,^clock_skew result FAIL unknown corner worst$$)
	$(call expect_failure,$(call clock_skew,ulsc_top,$(TILE_GPL_ODB),CLOCK_SKEW_TILE_LIB=tests/cases/clock_skew_bad/no_tree/ulsc_tile_slow.lib),\
	  $(CLOCK_SKEW_BAD)/no_tree.log,^clock_skew result FAIL tile view .* is from before the tile.s clock tree)
	$(call expect_failure,$(call clock_skew,ulsc_top,$(TILE_GPL_ODB),CLOCK_SKEW_TILE_LIB=$(TILE_VIEWS_PLAN)/ulsc_tile_fast.lib),\
	  $(CLOCK_SKEW_BAD)/fast_view.log,^clock_skew result FAIL tile view .* is not a slow view$$)
