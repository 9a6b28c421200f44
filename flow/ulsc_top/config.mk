export DESIGN_NAME = ulsc_top
export DESIGN_NICKNAME = ulsc_top
export PLATFORM = asap7

export ULSC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export ULSC_SCRIPTS = $(ULSC_ROOT)/flow/scripts
export PYTHON_EXE ?= python3

# SOURCES
# The tile is a black box from its Liberty view, so only the spine's files and the shared
# wrappers are read. Slang refuses a Liberty cell whose RTL is read too.
export VERILOG_FILES ?= $(addprefix $(ULSC_ROOT)/,$(shell $(PYTHON_EXE) -c \
  "import json, sys; top, tile = (json.load(open(path))['files'] for path in sys.argv[1:]); \
  print(' '.join(f for f in top if f not in tile or f.startswith('rtl/common/')))" \
  $(ULSC_ROOT)/designs/ulsc_top.json $(ULSC_ROOT)/designs/ulsc_tile.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ULSC_ROOT)/constraints/ulsc_top.sdc
export ULSC_SDC = $(SDC_FILE)

# TILE ABSTRACT AND MACRO VIEWS
# The tile's views are written from its placed database by the tile-abstract target. The SRAM
# views are loaded too, so that the SDC's derate on them matches at every level.
export ULSC_TILE_ABSTRACT ?= $(ULSC_ROOT)/build/flow/ulsc_tile/abstract
ULSC_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_256x32
ULSC_MACRO_LIBS = $(foreach macro,$(ULSC_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(ULSC_TILE_ABSTRACT)/ulsc_tile.lef
export ADDITIONAL_LIBS = $(ULSC_TILE_ABSTRACT)/ulsc_tile_slow.lib $(ULSC_MACRO_LIBS)

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ULSC_TILE_ABSTRACT)/ulsc_tile_slow.lib $(ULSC_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ULSC_TILE_ABSTRACT)/ulsc_tile_fast.lib $(ULSC_MACRO_LIBS)

# SYNTHESIS
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
export DIE_AREA := $(shell $(PYTHON_EXE) $(ULSC_ROOT)/flow/floorplan/floorplan.py ulsc_top die)
export CORE_AREA := $(DIE_AREA)
export FOOTPRINT_TCL = $(ULSC_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(ULSC_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ULSC_SCRIPTS)/top_macros.tcl
# Rows stop at the macro halo of the floorplan settings.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(ULSC_SCRIPTS)/top_pdn.tcl
# The reserved M6 tracks over the tiles are closed to the top's routers after the grid.
export POST_PDN_TCL = $(ULSC_SCRIPTS)/top_reserved_tracks.tcl

# ROUTING LAYERS
# M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.40
# The wires from the west pins get repeaters held along their openings, and the port and pair
# station logic is fenced along the spine, before global placement. Both are released before the
# first resizing.
export PRE_GLOBAL_PLACE_TCL = $(ULSC_SCRIPTS)/top_global_place.tcl
export PRE_RESIZE_TCL = $(ULSC_SCRIPTS)/top_fence_release.tcl
# A buffer that repair puts over a tile, where there are no rows, can only be legalized into a
# channel, further than the stock window of 100 rows. With the west repeaters such moves are
# rare (2.6 um at most in run 29), but the window stays wide.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 400}
# Hold is repaired to 20 ps, for the gap between the flow's parasitics and sign-off's.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
# Setup repair may remove a scan_out port buffer, which sign-off wants at every port, and a
# dont_touch buffer stops the repair of the design (RSZ-3006): no buffer removal.
export SKIP_BUFFER_REMOVAL = 1
# Slew is repaired to 80% of the limit. Of the pins over 256 ps after placement in run 32, most
# read about the same after global routing, but some up to 37% more, and sign-off found 479 pins
# over the limit in routed run 30.
export SLEW_MARGIN = 20

# SCAN
# Chains are stitched by location once global placement has placed the flops. The spine's chain
# pins are spread along the west edge, so each chain takes the band of flops at its pins' height.
export POST_GLOBAL_PLACE_TCL = $(ULSC_SCRIPTS)/scan_stitch.tcl
export ULSC_SCAN_BY_PINS = 1
export ULSC_SCAN_CHAINS := $(shell $(PYTHON_EXE) -c "import sys, tomllib; \
  print(tomllib.load(open(sys.argv[1], 'rb'))['top']['scan_chains'])" $(ULSC_ROOT)/flow/floorplan/settings.toml)

# CLOCK TREE
# The trunk is built before the tree: a binary tree along the spine from the middle channel, with
# each tile pair's clock pins on its quarter's node and the registers on taps below the
# sixteenths. The tree builder builds only below the taps. After it, each tap is delayed to the
# latest tap of its kind, and the registers' and stations' branches and the tile pins are delayed
# until each tile's registers, its mean register latency after its pin, meet the spine
# registers' mean arrival. The latency is written beside the views, so from the tree on the top
# is timed with the views of the routed tile.
export PRE_CTS_TCL = $(ULSC_SCRIPTS)/top_clock_trunk.tcl
# Pair stations whose taps hang on their pair's quarter node instead of the sixteenths
# (ingress_N: the ingress and control station of pair N, egress_N: its egress station). These
# three have tighter hops to their tiles than to their ports. Pair 3's ingress and control
# station is left out: its hops to the north ports are as tight as those to its tiles, and its
# branch from quarter 0's node, 490 um long, would make it the latest and set the registers'
# mean 36 ps later at the tree step (run 34q).
export ULSC_CLOCK_STATIONS ?= ingress_2 egress_0 egress_1
export POST_CTS_TCL = $(ULSC_SCRIPTS)/top_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The spine is 26 um wide and 788 um tall, and the stock clusters of 30 sinks within 50 um gave
# leaves up to 165 um long, whose routed clock-pin slew reached 197 ps at TT against 60 (run 30).
# Below the taps the tree builder's dummy loads gained nothing: a trial without them kept the
# registers' spread at 27.5 ps at SS with 190 clock cells fewer.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 20 \
  -sink_clustering_size 12 -dont_use_dummy_load

# ROUTING
# The global router sees M7 over the tiles only with an empty M8 above it.
export PRE_GLOBAL_ROUTE_TCL = $(ULSC_SCRIPTS)/top_route_layers.tcl
export PRE_DETAIL_ROUTE_TCL = $(ULSC_SCRIPTS)/top_detail_route_layers.tcl

# FINISHING
# The merged GDS takes the routed tile's own.
export ULSC_TILE_GDS ?= $(ULSC_ROOT)/build/flow/ulsc_tile/results/asap7/ulsc_tile/eco/6_final.gds
export ADDITIONAL_GDS = $(ULSC_TILE_GDS)
# The final report's drop analysis needs M8 and M9 to have resistance.
export PRE_FINAL_REPORT_TCL = $(ULSC_SCRIPTS)/top_final_report.tcl
