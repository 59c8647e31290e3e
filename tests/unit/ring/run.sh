#!/bin/sh
# usage: tests/unit/ring/run.sh [runs] [first seed]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
runs=${1:-6}
first=${2:-1}
out=$root/build/unit/ring
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

# Icarus rejects parts of the kit's cell library, so only the clock gate
# cell is copied out of it
{
  echo '`timescale 1ns/10ps'
  sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$cells/sg13g2_stdcell.v"
} > "$out/sg13g2_slgcp_1.v"
if ! grep -q endmodule "$out/sg13g2_slgcp_1.v"; then
  echo "FAIL no sg13g2_slgcp_1 model in $cells"
  exit 1
fi

iverilog -g2012 -s ring_tb -o "$out/ring_tb.vvp" \
  "$root/tests/unit/ring/ring_tb.sv" \
  "$root/rtl/ring_node.sv" \
  "$root/rtl/ring_bridge.sv" \
  "$root/rtl/async_fifo.sv" \
  "$root/rtl/synchronizer.sv" \
  "$root/rtl/reset_synchronizer.sv" \
  "$root/rtl/clock_gate.sv" \
  "$out/sg13g2_slgcp_1.v" \
  "$cells/sg13g2_udp.v" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "FAIL compile"; exit 1; }

failed=0
seed=$first
while [ "$seed" -lt $((first + runs)) ]; do
  log=$out/seed_$seed.log
  timeout 600 vvp -n "$out/ring_tb.vvp" +seed=$seed > "$log" 2>&1
  grep -E '^(ERROR|MISS)' "$log" | head -20
  result=$(grep -E '^(PASS|FAIL)' "$log" | tail -1)
  echo "seed $seed: ${result:-FAIL no result} ($(grep '^frames' "$log"))"
  case "$result" in
    PASS) ;;
    *) failed=$((failed + 1)) ;;
  esac
  seed=$((seed + 1))
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL $failed of $runs runs"
  exit 1
fi
echo "PASS $runs runs"
