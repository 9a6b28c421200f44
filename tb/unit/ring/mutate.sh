#!/bin/sh
# Runs the ring and MBIST benches on deliberately broken copies of the RTL; each must fail.
# Usage: tb/unit/ring/mutate.sh (from the repository root)
BUILD=${BUILD:-build}/ring/mutants
status=0
mutant() {
  name=$1 file=$2 from=$3 to=$4 bench=$5
  rm -rf "$BUILD/$name"
  mkdir -p "$BUILD/$name/rtl"
  cp -r rtl/common rtl/tile rtl/spine "$BUILD/$name/rtl/"
  if ! grep -qF "$from" "$BUILD/$name/rtl/$file"; then
    echo "$name: pattern not found"
    status=1
    return
  fi
  python3 -c "import sys; p=sys.argv[1]; s=open(p).read(); open(p,'w').write(s.replace(sys.argv[2], sys.argv[3], 1))" \
    "$BUILD/$name/rtl/$file" "$from" "$to"
  (root=$(pwd) && cd "$BUILD/$name" && ln -sfn "$root/tb" tb && BUILD=out sh tb/unit/ring/run.sh) > "$BUILD/$name.log" 2>&1
  if grep -q "BUILD FAIL" "$BUILD/$name.log"; then
    echo "$name: build failed"
    status=1
  elif ! grep "^$bench" "$BUILD/$name.log" | grep -qv "BENCH PASS"; then
    echo "$name: not caught"
    status=1
  else
    echo "$name: caught"
  fi
}
mutant early_settle spine/ring_bridge.sv "if (!event_pending && !master_busy) begin" "if (!master_busy) begin" ring
mutant master_busy spine/ring_bridge.sv "if (!event_pending && !master_busy) begin" "if (!event_pending) begin" ring
mutant no_abort spine/ring_bridge.sv "end else if (core_event) begin
            request      <= 1'b0;" "end else if (1'b0) begin
            request      <= 1'b0;" ring
mutant no_event spine/ring_bridge.sv "reset_event <= !reset_event;" "reset_event <= reset_event;" ring
mutant hop_count tile/tile_ring_node.sv "(in_data[3:0] == 4'd1)" "(in_data[3:0] == 4'd2)" ring
mutant no_busy tile/tile_ring_node.sv "write_table_data && engine_busy_q" "1'b0" ring
mutant no_saturation tile/tile_ring_node.sv "counter[i] != 16'hFFFF" "1'b1" ring
mutant no_tag spine/ring_master.sv "in_match <= in_data[4] == tag;" "in_match <= 1'b1;" ring
mutant no_arm spine/mbist_ctrl.sv "armed <= armed | ~done_q;" "armed <= '1;" ring
mutant no_compare tile/tile_mbist.sv "check_data && (weight_rdata" "1'b0 && (weight_rdata" mbist
mutant wrong_order tile/tile_mbist.sv "element == 3'd2 || element == 3'd3" "element == 3'd2" mbist
exit $status
