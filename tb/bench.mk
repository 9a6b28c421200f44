BENCH_DIR ?= build/bench
BENCH_OBJ := $(BENCH_DIR)/obj
BENCH_BIN := $(BENCH_OBJ)/Vulsc_tb
VERILATOR ?= verilator

RTL_PACKAGES ?= $(sort $(wildcard rtl/*/*_pkg.sv))
RTL ?= $(RTL_PACKAGES) $(sort $(filter-out $(RTL_PACKAGES),$(wildcard rtl/common/*.sv rtl/tile/*.sv rtl/spine/*.sv)))
# The kit's cell models give the clock gate cell. They set a timescale, so they come last.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES := tb/ulsc_fault_pkg.sv tb/ulsc_tb_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
               tb/models/fakeram7_256x32.sv tb/ulsc_tb.sv $(KIT_MODELS)

TEST ?= workload
CASES ?= tests/cases
EXTRA ?=
PERIOD_NS ?= 0.8889
BENCH_JOBS ?= 4

# The run list matches the bench entries of the design description.
RUNS := "+test=workload" "+test=mixed" "+test=errors" "+test=swap" "+test=weights_one" \
        "+test=backpressure +seed=1" "+test=core_reset" "+test=ring_reset" "+test=mbist" "+test=ring" \
        "+test=short_sections +seed=1" "+test=held_messages"

.PHONY: bench run runs latency

bench: $(BENCH_BIN)

$(BENCH_BIN): $(RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_OBJ)
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module ulsc_tb \
	  --Mdir $(BENCH_OBJ) -o Vulsc_tb $(RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

run: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) +cases=$(CASES) $(EXTRA) +period_ns=$(PERIOD_NS)

# Every run with its wall time and verdict, then the sums; the log of each stays in the build folder.
runs: $(BENCH_BIN)
	@failed=0; total=0; cycles=0; for run in $(RUNS); do \
	  name=$$(echo $$run | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$run +cases=$(CASES) +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$name.log | tail -1); \
	  [ -n "$$verdict" ] || verdict="no verdict"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1;; esac; \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  run_cycles=$$(sed -n 's/^FIGURE cycles //p' $(BENCH_DIR)/$$name.log | tail -1); \
	  cycles=$$((cycles + $${run_cycles:-0})); \
	  printf '%-28s %6.1f s  %s\n' "$$name" $$seconds "$$verdict"; \
	  grep '^FIGURE' $(BENCH_DIR)/$$name.log | sed 's/^/    /'; \
	done; \
	printf '%-28s %6.1f s  %d cycles\n' "all runs" $$total $$cycles; exit $$failed

# EGRESS LATENCY
# The workload and backpressure runs again, with a check of every beat's latency from its tile's
# output register to the egress pins. The check reads the tiles' ports inside the design, which
# the sign-off's bench may not, so it wraps the bench in a top of its own.
LATENCY_DIR ?= $(BENCH_DIR)/latency
LATENCY_BIN := $(LATENCY_DIR)/obj/Vulsc_latency_tb
LATENCY_FILES := $(BENCH_FILES) tb/egress_latency_check.sv tb/ulsc_latency_tb.sv
LATENCY_RUNS := "+test=workload" "+test=backpressure +seed=1"

$(LATENCY_BIN): $(RTL) $(LATENCY_FILES)
	@mkdir -p $(LATENCY_DIR)/obj
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module ulsc_latency_tb \
	  --Mdir $(LATENCY_DIR)/obj -o Vulsc_latency_tb $(RTL) $(LATENCY_FILES) > $(LATENCY_DIR)/build.log 2>&1 \
	  || (tail -40 $(LATENCY_DIR)/build.log; exit 1)

latency: $(LATENCY_BIN)
	@failed=0; for run in $(LATENCY_RUNS); do \
	  name=$$(echo $$run | sed 's/+//g; s/ /,/g'); \
	  $(LATENCY_BIN) $$run +cases=$(CASES) +period_ns=$(PERIOD_NS) > $(LATENCY_DIR)/$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(LATENCY_DIR)/$$name.log | tail -1); \
	  [ -n "$$verdict" ] || verdict="no verdict"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1;; esac; \
	  printf '%-28s %s\n' "$$name" "$$verdict"; \
	  grep -E '^egress latency|^error' $(LATENCY_DIR)/$$name.log | head -5 | sed 's/^/    /'; \
	done; exit $$failed

# COVERAGE
# The sign-off's coverage check at both levels, each level in its own folder, so that it can run
# beside the other function checks.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 2
COVERAGE_DIR ?= $(or $(BUILD),build)/coverage

.PHONY: signoff-coverage

signoff-coverage:
	$(SIGNOFF) run signoff/ulsc_tile.toml --only coverage -j $(SIGNOFF_JOBS) --out $(COVERAGE_DIR)/ulsc_tile
	$(SIGNOFF) run signoff/ulsc_top.toml --only coverage -j $(SIGNOFF_JOBS) --out $(COVERAGE_DIR)/ulsc_top
