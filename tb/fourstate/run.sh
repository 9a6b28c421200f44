#!/bin/bash
set -u -o pipefail

out=${1:?usage: tb/fourstate/run.sh OUT [PATCH]}
patch_file=${2:-}
yosys=${YOSYS:-yosys}
iverilog=${IVERILOG:-iverilog}
vvp=${VVP:-vvp}
python=${PYTHON:-python3}
here=tb/fourstate
models="$here/fakeram_256x64.v $here/fakeram_256x128.v $here/fakeram7_256x32.v $here/ICGx1_ASAP7_75t_R.v"

# A step that cannot run exits with 2, apart from the verdict's 1.
stop() {
  echo "fourstate: $1"
  echo "FOURSTATE FAIL"
  exit 2
}

rm -rf "$out"
mkdir -p "$out"

# SOURCES
# A patch applies to a copy of the RTL, never to the tree.
root=.
if [ -n "$patch_file" ]; then
  root=$out/copy
  mkdir -p "$root"
  cp -r rtl designs "$root/" || stop "cannot copy the RTL"
  patch -d "$root" -p1 --batch --forward < "$patch_file" > "$out/patch.log" 2>&1 \
    || stop "$patch_file does not apply (see $out/patch.log)"
fi

# The spine takes the tile as a black box from its header, so it reads the top's files less the
# tile's own, keeping the shared wrappers and packages.
file_list() {
  "$python" - "$root" "$1" <<'LIST'
import json, sys
root, which = sys.argv[1:]
tile = json.load(open(f"{root}/designs/ulsc_tile.json"))["files"]
top = json.load(open(f"{root}/designs/ulsc_top.json"))["files"]
if which == "spine":
    files = [f for f in top if f not in tile or f.startswith("rtl/common/") or f.endswith("_pkg.sv")]
else:
    files = tile
print(" ".join(f"{root}/{f}" for f in files))
LIST
}
tile_files=$(file_list tile) || stop "cannot read the design descriptions"
spine_files=$(file_list spine) || stop "cannot read the design descriptions"

# CONVERSION
# Icarus cannot parse the RTL (assignment patterns with member names), so Yosys writes it as
# Verilog. Only proc runs, with multiplexer trees for parallel cases and flops for memories,
# so an unknown select gives an unknown result instead of the default arm.
convert() {
  local top=$1 files=$2 netlist=$3 black_box=${4:-}
  local boxes="read_verilog -lib $models;"
  [ -z "$black_box" ] || boxes="$boxes read_verilog -lib -sv $black_box;"
  TMPDIR=${TMPDIR:-/tmp} "$yosys" -q -l "$out/$top.yosys.log" -p "$boxes \
    read_slang --top $top $files; proc; pmuxtree; memory_collect; memory_map; \
    write_verilog -noattr $netlist" > /dev/null 2>&1
}
convert ulsc_tile "$tile_files" "$out/ulsc_tile.v" || stop "Yosys failed on ulsc_tile (see $out/ulsc_tile.yosys.log)"
convert ulsc_top "$spine_files" "$out/ulsc_top.v" "$root/rtl/tile/ulsc_tile.sv" \
  || stop "Yosys failed on ulsc_top (see $out/ulsc_top.yosys.log)"

# SIMULATION
"$iverilog" -g2012 -o "$out/sim.vvp" -s fourstate_tb $here/fourstate_tb.v "$out/ulsc_top.v" "$out/ulsc_tile.v" $models \
  > "$out/iverilog.log" 2>&1 || stop "Icarus failed to compile (see $out/iverilog.log)"
"$vvp" -n "$out/sim.vvp" > "$out/sim.log" 2>&1
cat "$out/sim.log"
verdict=$(grep -E '^FOURSTATE (PASS|FAIL)' "$out/sim.log" | tail -1)
case "$verdict" in
  "FOURSTATE PASS") exit 0 ;;
  "FOURSTATE FAIL") exit 1 ;;
  *) stop "the simulation gave no verdict (see $out/sim.log)" ;;
esac
