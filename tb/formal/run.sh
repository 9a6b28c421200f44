#!/bin/bash
# Proves that the reset value of the ring node's read word never reaches an output, for any
# value, and shows the proof failing on a node that sends its read word without loading it.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/formal}
rm -rf "$out"
mkdir -p "$out"

# NODE WITH A FREE RESET VALUE
make_free() {
  sed -e 's/^module tile_ring_node /module tile_ring_node_free /' \
      -e "s/^\(      read_word *<= \)'0;/\1free_word;/" \
      -e 's/^\(  logic \[31:0\]  read_word;\)/\1\n  (* anyconst *) logic [31:0] free_word;/' \
      "$1" > "$2"
  grep -q "read_word *<= free_word;" "$2"
  grep -q "anyconst" "$2"
}

prove() {
  local name=$1 node=$2 expect=$3
  mkdir -p "$out/$name"
  cp "$root/tb/formal/read_word_miter.sv" "$root/tb/formal/read_word.sby" "$out/$name/"
  cp "$node" "$out/$name/tile_ring_node.sv"
  make_free "$node" "$out/$name/tile_ring_node_free.sv"
  local status=0
  (cd "$out/$name" && sby -f read_word.sby > sby.log 2>&1) || status=$?
  local verdict
  verdict=$(grep -o "DONE (\(PASS\|FAIL\|UNKNOWN\|ERROR\)" "$out/$name/sby.log" | tail -1 | cut -d'(' -f2 || true)
  echo "READ WORD PROOF $name: ${verdict:-NONE} (expected $expect)"
  [ "$verdict" = "$expect" ]
}

prove reset_value "$root/rtl/tile/tile_ring_node.sv" PASS

# BAD NODE
# Without the load at the low address byte the reset value goes out on a read.
sed -e '/^          read_word   <= lookup_word;/d' "$root/rtl/tile/tile_ring_node.sv" > "$out/bad_node.sv"
if cmp -s "$out/bad_node.sv" "$root/rtl/tile/tile_ring_node.sv"; then
  echo "READ WORD PROOF bad case not made"
  exit 1
fi
prove bad_node "$out/bad_node.sv" FAIL
echo "READ WORD PROOF PASS"
