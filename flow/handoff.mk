BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad

.PHONY: tile-budgets tile-budgets-bad handoff

# TILE PORT BUDGETS
# The delays that the top leaves each tile port, in func and mbist at both corners, the worst
# over the eight copies. By default from the routed top as sign-off exported it, with its
# extracted parasitics; with TILE_BUDGET_SPEF empty, from the database's own global routes. The
# views are those that the top was timed with. Ports that func and mbist hold static get no
# budget, since the specification's limits give the top's scan, test and MBIST pins none there.
TILE_BUDGET_DIR ?= $(BUILD)/tile_budgets
TILE_BUDGET_ODB ?= $(BUILD)/signoff/ulsc_top/layout/final.odb
TILE_BUDGET_SPEF ?= $(BUILD)/signoff/ulsc_top/parasitics
TILE_BUDGET_VIEWS ?= $(TILE_WORK)/abstract
TILE_BUDGET_RUN ?=
TILE_BUDGET_HELD = scan_en test_mode mbist_mode scan_in* scan_out*
TILE_BUDGET_MODES = func mbist
TILE_BUDGET_CORNERS = slow fast
TILE_BUDGET_BAD = $(TILE_BUDGET_DIR)/bad
TILE_BUDGET_BAD_ODB ?= $(TOP_RESULTS)/5_1_grt.odb

budget_flow = $(ORFS) NUM_CORES=3 DESIGN_CONFIG=$(CURDIR)/flow/ulsc_top/config.mk WORK_HOME=$(abspath $(TILE_BUDGET_DIR))/work \
  ULSC_TILE_ABSTRACT=$(abspath $(TILE_BUDGET_VIEWS))
budget_session = $(budget_flow) ULSC_BUDGET_ODB=$(abspath $(1)) ULSC_BUDGET_MODE=$(2) CORNERS=$(3) \
  ULSC_BUDGET_SPEF_DIR=$(if $(5),$(abspath $(5))) ULSC_BUDGET_OUT=$(abspath $(4)).tsv \
  RUN_SCRIPT=$(CURDIR)/scripts/tile_budgets.tcl RUN_LOG_NAME_STEM=budget.$(2).$(3) run > $(4).log 2>&1 \
  || { tail -20 $(4).log; exit 1; }; grep '^BUDGET' $(4).log
budget_merge = $(OPENROAD) -exit -no_init -python scripts/tile_budgets.py --out $(1) --run "$(2)" \
  --views $(TILE_BUDGET_VIEWS) --ports signoff/ulsc_tile.toml --build $(BUILD) $(3) \
  --held $(foreach pattern,$(TILE_BUDGET_HELD),'$(pattern)')

# Every mode and corner of one top database, one session each, side by side (about 1 GiB and
# 5 minutes each on run 35), then the fragment and the table. Any failed session fails the target.
define tile_budgets
	@test -n "$(2)" || { echo "BUDGET FAIL name the top's run: TILE_BUDGET_RUN='top run N, routed'"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	pids=; for mode in $(TILE_BUDGET_MODES); do for corner in $(TILE_BUDGET_CORNERS); do \
	  ( $(call budget_session,$(TILE_BUDGET_ODB),$$mode,$$corner,$(1)/$$mode.$$corner,$(TILE_BUDGET_SPEF)) ) & pids="$$pids $$!"; \
	done; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; [ $$failed = 0 ]
	$(call budget_merge,$(1),$(2),$(foreach mode,$(TILE_BUDGET_MODES),$(foreach corner,$(TILE_BUDGET_CORNERS),$(1)/$(mode).$(corner).tsv)))
endef

tile-budgets:
	$(call tile_budgets,$(TILE_BUDGET_DIR)/final,$(TILE_BUDGET_RUN))

# Two bad inputs. In a copy of the top at global route, the driver of u_tile0's din_valid stands
# at the far end of the spine, so that pin's input delay exceeds the period (func at the slow
# corner alone, to save three sessions). And that session alone, with three missing.
tile-budgets-bad:
	rm -rf $(TILE_BUDGET_BAD)
	mkdir -p $(TILE_BUDGET_BAD)
	$(budget_flow) BUDGET_BAD_SOURCE=$(abspath $(TILE_BUDGET_BAD_ODB)) BUDGET_BAD_TARGET=$(abspath $(TILE_BUDGET_BAD))/moved.odb \
	  RUN_SCRIPT=$(CURDIR)/tests/cases/tile_budgets_bad/move_driver.tcl RUN_LOG_NAME_STEM=budget_bad_move run \
	  > $(TILE_BUDGET_BAD)/move.log 2>&1 || { tail -20 $(TILE_BUDGET_BAD)/move.log; exit 1; }
	grep '^moved ' $(TILE_BUDGET_BAD)/move.log
	$(call budget_session,$(TILE_BUDGET_BAD)/moved.odb,func,slow,$(TILE_BUDGET_BAD)/func.slow)
	$(call expect_failure,$(call budget_merge,$(TILE_BUDGET_BAD)/moved,bad case,$(TILE_BUDGET_BAD)/func.slow.tsv) \
	  --modes func --corners slow,$(TILE_BUDGET_BAD)/moved.log,^BUDGET FAULT din_valid input -max [0-9.]+ ps at u_tile0 .*outside 0 to 888.9 ps)
	$(call expect_failure,$(call budget_merge,$(TILE_BUDGET_BAD)/corner,bad case,$(TILE_BUDGET_BAD)/func.slow.tsv),\
	  $(TILE_BUDGET_BAD)/corner.log,^BUDGET ERROR no delays for func at fast)

# HAND-OFF
# The views of both levels from their final databases, and from sign-off's export of them
# (netlists and parasitics), which must come from a sign-off run on those very databases. The
# tile's Liberty is written in a session for each corner, without port drivers. Name the runs,
# for example: make handoff HANDOFF_TILE_RUN='tile run 57' HANDOFF_TOP_RUN='top run 33'
HANDOFF = $(BUILD)/handoff
HANDOFF_TILE_FINAL ?= $(TILE_FINAL)
HANDOFF_TOP_FINAL ?= $(TOP_FINAL)
HANDOFF_TILE_SIGNOFF ?= $(BUILD)/signoff/ulsc_tile
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/ulsc_top
HANDOFF_TILE_RUN ?=
HANDOFF_TOP_RUN ?=
handoff_args = --out $(HANDOFF) --tile-final $(HANDOFF_TILE_FINAL) --top-final $(HANDOFF_TOP_FINAL) \
  --tile-signoff $(HANDOFF_TILE_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
  --tile-run "$(HANDOFF_TILE_RUN)" --top-run "$(HANDOFF_TOP_RUN)"
# The view sessions keep their flow logs in a work folder of their own, so that the tile's build
# folder records only its build.
HANDOFF_WORK = $(BUILD)/handoff_work
handoff_view = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ulsc_tile/config.mk WORK_HOME=$(abspath $(HANDOFF_WORK)) \
  $(if $(filter-out all,$(1)),CORNERS=$(1)) ULSC_ABSTRACT_DIR=$(abspath $(HANDOFF)) \
  ULSC_ABSTRACT_CORNER=$(1) ULSC_ABSTRACT_DB=$(abspath $(2)) \
  ULSC_ABSTRACT_SPEF=$(if $(3),$(abspath $(HANDOFF_TILE_SIGNOFF))/parasitics/$(3).spef) \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_abstract.tcl RUN_LOG_NAME_STEM=handoff_$(1) run \
  > $(HANDOFF)/logs/view_$(1).log 2>&1 || { tail -20 $(HANDOFF)/logs/view_$(1).log; exit 1; }

# The top's views: its LEF from the final database, its Liberty from sign-off's export at each
# corner with the hand-off's own tile views of that corner (top_abstract.tcl).
handoff_top_view = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ulsc_top/config.mk WORK_HOME=$(abspath $(HANDOFF_WORK))/top \
  ULSC_TILE_ABSTRACT=$(abspath $(HANDOFF)) $(if $(filter-out all,$(1)),CORNERS=$(1)) \
  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(HANDOFF))/ulsc_tile_typ.lib $$(ULSC_MACRO_LIBS)' \
  ULSC_ABSTRACT_DIR=$(abspath $(HANDOFF)) ULSC_ABSTRACT_CORNER=$(1) ULSC_ABSTRACT_DB=$(abspath $(2)) \
  ULSC_ABSTRACT_SPEF=$(if $(3),$(abspath $(HANDOFF_TOP_SIGNOFF))/parasitics/$(3).spef) \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_abstract.tcl RUN_LOG_NAME_STEM=handoff_top_$(1) run \
  > $(HANDOFF)/logs/top_view_$(1).log 2>&1 || { tail -20 $(HANDOFF)/logs/top_view_$(1).log; exit 1; }

handoff: TILE_BUDGET_ODB = $(HANDOFF_TOP_SIGNOFF)/layout/final.odb
handoff: TILE_BUDGET_SPEF = $(HANDOFF_TOP_SIGNOFF)/parasitics
handoff:
	$(PYTHON) scripts/handoff.py check $(handoff_args)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	$(call handoff_view,all,$(HANDOFF_TILE_FINAL)/6_final.odb)
	$(call handoff_view,slow,$(HANDOFF_TILE_SIGNOFF)/layout/final.odb,SS)
	$(call handoff_view,typ,$(HANDOFF_TILE_SIGNOFF)/layout/final.odb,TT)
	$(call handoff_view,fast,$(HANDOFF_TILE_SIGNOFF)/layout/final.odb,FF)
	grep -h "^Tile views from" $(HANDOFF)/logs/view_*.log
	$(call handoff_top_view,all,$(HANDOFF_TOP_FINAL)/6_final.odb)
	$(call handoff_top_view,slow,$(HANDOFF_TOP_SIGNOFF)/layout/final.odb,SS)
	$(call handoff_top_view,typ,$(HANDOFF_TOP_SIGNOFF)/layout/final.odb,TT)
	$(call handoff_top_view,fast,$(HANDOFF_TOP_SIGNOFF)/layout/final.odb,FF)
	grep -h "^Top view" $(HANDOFF)/logs/top_view_*.log
	$(call tile_budgets,$(TILE_BUDGET_DIR)/handoff,$(HANDOFF_TOP_RUN))
	cp $(TILE_BUDGET_DIR)/handoff/ulsc_tile.budgets.sdc $(TILE_BUDGET_DIR)/handoff/tile_budgets.rst $(HANDOFF)/
	$(PYTHON) scripts/handoff.py assemble $(handoff_args)
