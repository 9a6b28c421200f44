#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

OUT=${OUT:-build/engine}
LANES=${LANES:-2}
THREADS=${THREADS:-4}
TILE=${RTL:-rtl}/tile
ENGINE_FILES="$TILE/engine_pkg.sv $TILE/twiddle_phase.sv $TILE/twiddle_gen.sv $TILE/complex_multiplier.sv
  $TILE/butterfly.sv $TILE/write_queue.sv $TILE/engine_address.sv $TILE/fft_engine.sv"

python3 model/engine_vectors.py --out "$OUT" --lanes "$LANES"

verilator --binary --timing -j "$THREADS" -Wno-fatal --x-initial unique --x-assign unique \
  --top-module engine_tb -GLANES="$LANES" -Mdir "$OUT/obj_engine_$LANES" -o engine_tb \
  $ENGINE_FILES tb/unit/engine/engine_tb.sv > "$OUT/build_engine_$LANES.log" 2>&1
"$OUT/obj_engine_$LANES/engine_tb" +verilator+rand+reset+2 "+vectors=$OUT" | tee "$OUT/engine_$LANES.log"
grep -q "^BENCH PASS" "$OUT/engine_$LANES.log"

# Four-state run: no datapath register without reset may reach a result
if [ "${FOUR_STATE:-1}" = 1 ]; then
  iverilog -g2012 -Pengine_tb.LANES="$LANES" -o "$OUT/engine_tb_$LANES.vvp" -s engine_tb \
    $ENGINE_FILES tb/unit/engine/engine_tb.sv > "$OUT/build_engine_icarus_$LANES.log" 2>&1
  vvp -n "$OUT/engine_tb_$LANES.vvp" "+vectors=$OUT" | tee "$OUT/engine_icarus_$LANES.log"
  grep -q "^BENCH PASS" "$OUT/engine_icarus_$LANES.log"
fi
