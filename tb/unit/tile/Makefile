# Unit benches of the tile units: make -C tb/unit/tile [bfp_packer|ingress|drain_address|tile|tile_identity|deadline]
ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/tile/unit
RTL    := $(ROOT)/rtl/tile
COMMON := $(ROOT)/rtl/common
MODELS := $(ROOT)/tb/ulsc_fault_pkg.sv $(ROOT)/tb/models/fakeram_256x64.sv \
  $(ROOT)/tb/models/fakeram_256x128.sv $(ROOT)/tb/models/fakeram7_256x32.sv
# The kit's cell models give the clock gate cell. They set a timescale, so they come last.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PYTHON ?= python3
VFLAGS := --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style

OWN := tile_ingress tile_buffers weight_store message_decoder descriptor_store job_controller \
  drain_reader drain_address section_sorter bfp_packer ulsc_tile
TILE_RTL := $(COMMON)/clock_gate.sv $(COMMON)/sram_256x64.sv $(COMMON)/sram_256x128.sv $(COMMON)/sram_256x32.sv \
  $(RTL)/tile_ring_node.sv $(RTL)/tile_mbist.sv $(addprefix $(RTL)/,$(addsuffix .sv,$(OWN)))
ENGINE_RTL := $(RTL)/engine_pkg.sv $(filter-out $(RTL)/engine_pkg.sv $(TILE_RTL),$(wildcard $(RTL)/*.sv))

all: bfp_packer ingress drain_address tile tile_identity deadline

bfp_packer:
	mkdir -p $(BUILD)/$@
	verilator $(VFLAGS) --top-module bfp_packer_tb -Mdir $(BUILD)/$@ bfp_packer_tb.sv $(RTL)/bfp_packer.sv \
	  $(COMMON)/clock_gate.sv $(KIT_MODELS)
	$(BUILD)/$@/Vbfp_packer_tb

ingress:
	mkdir -p $(BUILD)/$@
	verilator $(VFLAGS) --top-module ingress_tb -Mdir $(BUILD)/$@ ingress_tb.sv $(RTL)/tile_ingress.sv
	$(BUILD)/$@/Vingress_tb

# Drain address generator against the model's word of every pair of every section placement
# (+corrupt alters one expected word to show that the comparison fails).
drain_address:
	mkdir -p $(BUILD)/$@
	$(PYTHON) drain_address_sweep.py $(BUILD)/$@/expected.txt
	verilator $(VFLAGS) --top-module drain_address_tb -Mdir $(BUILD)/$@ drain_address_tb.sv $(RTL)/drain_address.sv
	$(BUILD)/$@/Vdrain_address_tb +words=$(BUILD)/$@/expected.txt

# The tile with its engine: headers, framing, counters and weight banks.
tile:
	mkdir -p $(BUILD)/$@
	verilator $(VFLAGS) --top-module tile_tb -Mdir $(BUILD)/$@ $(MODELS) tile_tb.sv $(TILE_RTL) $(ENGINE_RTL) $(KIT_MODELS)
	$(BUILD)/$@/Vtile_tb

# The tile with an identity engine in place of fft_engine and drain_address, so payloads are
# checked too. The identity modules take the replaced modules' names in the build folder.
tile_identity:
	mkdir -p $(BUILD)/$@/src
	sed 's/^module identity_engine/module fft_engine/' identity_engine.sv > $(BUILD)/$@/src/fft_engine.sv
	sed 's/^module identity_drain_address/module drain_address/' identity_drain_address.sv > $(BUILD)/$@/src/drain_address.sv
	verilator $(VFLAGS) --top-module tile_tb -Mdir $(BUILD)/$@ $(MODELS) tile_tb.sv $(filter-out $(RTL)/drain_address.sv,$(TILE_RTL)) \
	  $(BUILD)/$@/src/fft_engine.sv $(BUILD)/$@/src/drain_address.sv $(KIT_MODELS)
	$(BUILD)/$@/Vtile_tb +payload

# Deadline of a job's final descriptor after its burst's last beat, at one and two lanes and either
# carrier (DEADLINE_ARGS_1 or DEADLINE_ARGS_2 set to +expect_15=N or +expect_20=N replaces an
# expected figure at that lane count). Both lane counts run before the target fails.
DEADLINE_ARGS_1 ?=
DEADLINE_ARGS_2 ?=

deadline:
	mkdir -p $(BUILD)/$@
	PYTHONPATH=$(ROOT)/model $(PYTHON) -c 'import twiddle; print("\n".join("%08x" % word for word in twiddle.table_contents()))' \
	  > $(BUILD)/$@/tables.mem
	verilator $(VFLAGS) --top-module deadline_tb -GLANES=1 -Mdir $(BUILD)/$@/lanes1 $(MODELS) deadline_tb.sv $(TILE_RTL) $(ENGINE_RTL) $(KIT_MODELS)
	verilator $(VFLAGS) --top-module deadline_tb -GLANES=2 -Mdir $(BUILD)/$@/lanes2 $(MODELS) deadline_tb.sv $(TILE_RTL) $(ENGINE_RTL) $(KIT_MODELS)
	status=0; \
	$(BUILD)/$@/lanes1/Vdeadline_tb +tables=$(BUILD)/$@/tables.mem $(DEADLINE_ARGS_1) || status=1; \
	$(BUILD)/$@/lanes2/Vdeadline_tb +tables=$(BUILD)/$@/tables.mem $(DEADLINE_ARGS_2) || status=1; \
	exit $$status

.PHONY: all bfp_packer ingress drain_address tile tile_identity deadline
