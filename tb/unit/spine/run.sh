#!/bin/sh
# Builds and runs the spine unit benches from the repository root.
# Usage: tb/unit/spine/run.sh [extra plusargs], for example +inject.
BUILD=${BUILD:-build}/spine
RTL="rtl/spine/skid_buffer.sv rtl/spine/split_station.sv rtl/spine/merge_station.sv
     rtl/spine/ingress_port.sv rtl/spine/ingress_dist.sv rtl/spine/ctl_parser.sv
     rtl/spine/egress_merge.sv rtl/spine/reset_dist.sv rtl/common/sync_2ff.sv"
status=0
for bench in ingress ctl egress; do
  mkdir -p "$BUILD/$bench"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY \
      --top-module ${bench}_tb -Mdir "$BUILD/$bench/obj" \
      tb/unit/spine/${bench}_tb.sv $RTL >"$BUILD/$bench/build.log" 2>&1; then
    echo "$bench: BUILD FAIL, see $BUILD/$bench/build.log"
    status=1
    continue
  fi
  for seed in 1 2 3; do
    "$BUILD/$bench/obj/V${bench}_tb" +seed=$seed "$@" >"$BUILD/$bench/seed$seed.log" 2>&1
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$BUILD/$bench/seed$seed.log" | tail -1)
    echo "$bench seed $seed: ${verdict:-no verdict}"
    case "$verdict" in
      "BENCH PASS") ;;
      *) status=1 ;;
    esac
  done
done

# Top smoke bench with the real tiles and ring units, and the bench's macro models
# The kit's cell models give the clock gate cell. They set a timescale, so they come last.
mkdir -p "$BUILD/top"
TOP_RTL="rtl/tile/engine_pkg.sv $(ls rtl/common/*.sv rtl/tile/*.sv rtl/spine/*.sv | grep -v engine_pkg)"
KIT_MODELS="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH --top-module top_tb -Mdir "$BUILD/top/obj" \
    tb/ulsc_fault_pkg.sv tb/models/*.sv $TOP_RTL tb/unit/spine/top_tb.sv $KIT_MODELS >"$BUILD/top/build.log" 2>&1; then
  "$BUILD/top/obj/Vtop_tb" "$@" >"$BUILD/top/run.log" 2>&1
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$BUILD/top/run.log" | tail -1)
  echo "top: ${verdict:-no verdict}"
  case "$verdict" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
else
  echo "top: BUILD FAIL, see $BUILD/top/build.log"
  status=1
fi
exit $status
