#!/bin/sh
# Builds and runs the ring and MBIST unit benches from the repository root.
# The ring bench runs once with the plain synchronizers and with three seeds of the jitter model.
BUILD=${BUILD:-build}/ring
RTL="rtl/spine/reset_sync.sv rtl/spine/ring_bridge.sv rtl/spine/ring_master.sv rtl/spine/ring_station.sv
     rtl/spine/mbist_ctrl.sv rtl/tile/tile_ring_node.sv rtl/tile/tile_mbist.sv
     rtl/common/sram_256x64.sv rtl/common/sram_256x128.sv rtl/common/sram_256x32.sv"
MODELS="tb/ulsc_fault_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv"
status=0

build() {
  name=$1 top=$2 sync=$3
  mkdir -p "$BUILD/$name"
  if ! verilator --binary --timing -j 4 --threads 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module $top -Mdir "$BUILD/$name/obj" -o V$name \
      $MODELS tb/unit/ring/$top.sv $sync $RTL >"$BUILD/$name/build.log" 2>&1; then
    echo "$name: BUILD FAIL, see $BUILD/$name/build.log"
    status=1
    return 1
  fi
}

run() {
  name=$1 log=$2
  shift 2
  "$BUILD/$name/obj/V$name" "$@" >"$BUILD/$name/$log.log" 2>&1
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$BUILD/$name/$log.log" | tail -1)
  echo "$name $log: ${verdict:-no verdict}"
  case "$verdict" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
}

if build mbist mbist_tb rtl/common/sync_2ff.sv; then
  run mbist plain "$@"
fi
if build ring ring_tb rtl/common/sync_2ff.sv; then
  run ring plain "$@"
fi
if build ring_jitter ring_tb tb/unit/ring/sync_2ff_jitter.sv; then
  for seed in 1 2 3; do
    run ring_jitter seed$seed +verilator+seed+$seed "$@"
  done
fi
exit $status
