export DESIGN_NAME = ulsc_tile
export DESIGN_NICKNAME = ulsc_tile
export PLATFORM = asap7

export ULSC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export ULSC_SCRIPTS = $(ULSC_ROOT)/flow/scripts
export PYTHON_EXE ?= python3

# SOURCES
export VERILOG_FILES ?= $(addprefix $(ULSC_ROOT)/,$(shell $(PYTHON_EXE) -c \
  "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(ULSC_ROOT)/designs/ulsc_tile.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ULSC_ROOT)/constraints/ulsc_tile.sdc
export ULSC_SDC = $(SDC_FILE)

# MACROS
# The fakeram views are typical only. The same Liberty stands in both corners, and the SDC
# derates it by 10%.
ULSC_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_256x32
ULSC_MACRO_LIBS = $(foreach macro,$(ULSC_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(ULSC_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(ULSC_MACRO_LIBS)

# CORNERS
# Synthesis maps at the slow corner, and placement and repair see both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ULSC_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ULSC_MACRO_LIBS)
# Only the tile's typical view for the top reads this corner.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ULSC_MACRO_LIBS)

# SYNTHESIS
# LVT, named first, gives the flops and the clock buffers. The run table records the SLVT share,
# which must stay within 28% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Synthesis infers a 128 x 37 memory (4,736 bits) in the engine's address generator, above the
# flow's default limit.
export SYNTH_MEMORY_MAX_BITS = 8192
# Arrays are mapped one word an element before synthesis, so that their flops keep the RTL's
# element names (runs/tile_array_names.rst).
export SYNTH_CANONICALIZE_TCL = $(ULSC_SCRIPTS)/tile_memories.tcl

# FLOORPLAN
# The outline comes from the floorplan generator. Rows fill the whole outline, so the macro
# columns stand flush with the north and south edges.
export DIE_AREA := $(shell $(PYTHON_EXE) $(ULSC_ROOT)/flow/floorplan/floorplan.py ulsc_tile die)
export CORE_AREA := $(DIE_AREA)
export FOOTPRINT_TCL = $(ULSC_SCRIPTS)/tile_footprint.tcl
export POST_FLOORPLAN_TCL = $(ULSC_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ULSC_SCRIPTS)/tile_macros.tcl
# Rows stop at the macro halo of the floorplan settings.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(ULSC_SCRIPTS)/tile_pdn.tcl
export POST_PDN_TCL = $(ULSC_SCRIPTS)/tile_m6_straps.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# GLOBAL ROUTE
# With the stock 25% of each layer held back, thirty rounds left 51 gcells over by one to three
# tracks, and the incremental route after repair then stopped (GRT-0232).
export PRE_GLOBAL_ROUTE_TCL = $(ULSC_SCRIPTS)/tile_route_layers.tcl
# The global route accepts single-track overflow (tile_route_layers.tcl) and leaves it to the
# detailed router. Its parasitics still see the detours around the macros, which the estimates
# after the tree do not, so slew and timing are repaired there. Without that repair (runs 61 and
# 62) the routed tile had 37 pins over the slew limit on nets such as a 117 um span routed in
# 249 um, which the ECO stage cannot buffer.
export SKIP_INCREMENTAL_REPAIR = 0

# PLACEMENT
export PLACE_DENSITY = 0.50
# Detailed placement leaves one site free on each side of every cell, so that the M2 wires to the
# pins of neighbouring cells keep their end-of-line spacing. Run 57's router met 26,019 violations
# in its first iteration, 18,137 on M2 (8,991 end-of-line keep-outs) and 5,622 on M3.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# Hold is repaired to 12 ps: the routed tile read about 7 ps less than at global route (run 51),
# and 5 ps must be left for flat timing. At 20 ps nearly every scan path took a buffer, since
# one between two flops on a leaf has about 18 ps at the fast corner.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
# Setup repair removed 13 of the 16 scan_out port buffers in run 50; sign-off wants one at
# every port, and a dont_touch buffer stops the repair of the design (RSZ-3006).
export SKIP_BUFFER_REMOVAL = 1

# SCAN
# Chains are stitched by location once global placement has placed the flops.
export POST_GLOBAL_PLACE_TCL = $(ULSC_SCRIPTS)/scan_stitch.tcl
export ULSC_SCAN_CHAINS := $(shell $(PYTHON_EXE) -c "import sys, tomllib; \
  print(tomllib.load(open(sys.argv[1], 'rb'))['tile']['scan_chains'])" $(ULSC_ROOT)/flow/floorplan/settings.toml)

# CLOCK TREE
export PRE_CTS_TCL = $(ULSC_SCRIPTS)/sram_clock_detach.tcl
export POST_CTS_TCL = $(ULSC_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder balances gated registers against the others only on average; the post-tree
# hook balances every branch and gate (tile_clock_balance.tcl). The tree is built of SLVT
# buffers from run 51 on: the top hangs each tile's clock pin at the spine's mean arrival less
# the tile's insertion delay (364.8 ps in run 50), which only the upper levels of the spine's
# tree arrive early enough for, and the end tiles' pins came 260 ps late.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL
