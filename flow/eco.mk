ECO_SCRIPT ?= $(CURDIR)/flow/scripts/route_eco.tcl
ECO_VARIANT ?= eco
SIGNOFF_PARASITICS = $(abspath $(BUILD))/signoff/$(1)/parasitics

# ECO INVOCATION
# A corner takes sign-off's parasitics only when they are newer than the routed database, since
# older ones describe a database that the flow has since replaced.
# $(1) is the folder of sign-off's parasitics, $(2) the results folder of the database that the
# stage reads.
eco_spef = $(if $(shell [ $(1) -nt $(2) ] && echo newer),$(1),$(dir $(2))6_final.spef)
eco_args = FLOW_VARIANT=$(ECO_VARIANT) ULSC_ECO_DB=$(2)/6_final.odb \
  ULSC_ECO_SPEF_SLOW=$(call eco_spef,$(1)/SS.spef,$(2)/6_final.odb) \
  ULSC_ECO_SPEF_FAST=$(call eco_spef,$(1)/FF.spef,$(2)/6_final.odb)

# The ECO writes 6_1_fill.odb and the final SDC of its own variant. The flow's copy of
# 5_route.sdc is skipped, because the variant has no route stage.
ECO_FINISH = FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# A route that stops with DRT-1231 leaves the marker 6_eco_resume and the nets it named
# (route_eco.tcl). The stage then runs again from its database before the route, at most three
# times, each in a session of its own, as a second route in the stopped session starts from the
# stopped route's state. $(1) is the flow call with the stage's arguments, $(2) its logs folder,
# $(3) its results folder.
eco_sessions = rm -f $(3)/6_eco_resume; \
	$(call timed,$(2)/6_eco.log) $(1) RUN_LOG_NAME_STEM=6_eco run || { \
	  for resume in 1 2 3; do \
	    [ -f $(3)/6_eco_resume ] || exit 1; \
	    rm -f $(3)/6_eco_resume; \
	    $(call timed,$(2)/6_eco_resume$$resume.log) $(1) ULSC_ECO_RESUME=1 RUN_LOG_NAME_STEM=6_eco_resume$$resume run \
	      && exit 0; \
	  done; exit 1; }

.PHONY: tile-eco top-eco

# TILE
# The stage also mends the supply grid where an older floorplan left it open (power_repair.tcl).
# The installed router walks the whole tile again after any ECO, however few nets it changed
# (run 60e1: 1,044,959 guides and track assignment of every net for 539 touched nets, 44 minutes
# at 8 threads and 42.9 GB for the stage), so each antenna round would cost another whole route:
# the tile takes one. The repair estimates the nets it changes, and the new route lays every net
# again: repaired to 0.0 ps on sign-off's parasitics, run 60e1 read -42.0 ps on sign-off's
# parasitics of its own route (bist_start into the MBIST collector). Setup is therefore repaired
# with a 20 ps margin. Hold pads may leave an input 10 ps of setup (route_eco.tcl): the ingress
# data inputs of run 62 had 31 to 47 ps of setup at SS against -10.0 ps of hold at FF after the
# repair.
# TILE_ECO_SOURCE names the results folder that the stage reads (the routed tile by default) and
# TILE_ECO_PARASITICS the sign-off parasitics that it takes where they are newer than that
# database, for a second pass on an earlier ECO's result.
TILE_ECO_SOURCE ?= $(TILE_RESULTS)
TILE_ECO_PARASITICS ?= $(call SIGNOFF_PARASITICS,ulsc_tile)
tile-eco: tile-final
	$(call eco_sessions,$(TILE_FLOW) $(call eco_args,$(TILE_ECO_PARASITICS),$(TILE_ECO_SOURCE)) ULSC_ECO_POWER=1 \
	  ULSC_ECO_ANTENNA_ROUNDS=1 ULSC_ECO_SETUP_MARGIN=20 ULSC_ECO_PAD_SETUP_MARGIN=10 RUN_SCRIPT=$(ECO_SCRIPT),$(TILE_WORK)/logs/asap7/ulsc_tile/$(ECO_VARIANT),$(TILE_FINAL))
	$(TILE_FLOW) $(ECO_FINISH)

# TOP
# The stage first clocks the pair reset registers earlier where their tile pins miss setup
# (top_reset_skew.tcl), and repairs setup with a 10 ps margin, since the ECO's own route took up to
# 36 ps from paths that its repair had left at 0 ps (run 34, runs/top_run34.rst). Slew is repaired
# with a 10% margin, since the 5% one left 15 scan-enable pins up to 2.2% over the limit at
# sign-off's fast corner in run 34. The database keeps the tile LEF of the top's floorplan. The
# stage could read the routed top's DEF with today's LEF instead (ULSC_ECO_RELINK = 1), but on
# run 35 its router then left 174 spacing violations on M1 and M2 between the clock trunk's nets
# and the rails after eleven iterations, which the same stage on the database itself never had,
# so it reads the database.
top-eco: top-final tile-abstract
	$(call eco_sessions,$(TOP_FLOW_ROUTED) $(call eco_args,$(call SIGNOFF_PARASITICS,ulsc_top),$(TOP_RESULTS)) ULSC_ECO_POWER=1 \
	  ULSC_ECO_EDITS=$(CURDIR)/flow/scripts/top_reset_skew.tcl ULSC_ECO_SETUP_MARGIN=10 ULSC_ECO_SLEW_MARGIN=10 \
	  RUN_SCRIPT=$(ECO_SCRIPT),$(TOP_WORK)/logs/asap7/ulsc_top/$(ECO_VARIANT),$(TOP_FINAL))
	$(TOP_FLOW_ROUTED) $(ECO_FINISH)
