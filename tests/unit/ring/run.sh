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

# The mark against rst_eq_n is swept on generic-gate netlists with a delay on
# every gate, because in zero-delay RTL all flops see a changed input at once.
# Each delay set draws every gate's delay afresh.
phase_failed=0
if ! command -v yosys > /dev/null || ! command -v yosys-config > /dev/null; then
  echo "FAIL phase sweep: no yosys"
  phase_failed=1
else
  echo '(* blackbox *) module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE); endmodule' > "$out/sg13g2_slgcp_1_box.v"
  yosys -q -l "$out/netlist.log" -p "
    read_verilog -lib $out/sg13g2_slgcp_1_box.v
    read_verilog -sv $root/rtl/ring_node.sv $root/rtl/ring_bridge.sv $root/rtl/async_fifo.sv $root/rtl/synchronizer.sv $root/rtl/reset_synchronizer.sv $root/rtl/clock_gate.sv
    chparam -set BRANCH_METRIC_UNITS 6 ring_bridge
    design -save source
    synth -flatten -top ring_node
    write_verilog -noattr -noexpr $out/ring_node_netlist.v
    design -load source
    synth -flatten -top ring_bridge
    write_verilog -noattr -noexpr $out/ring_bridge_netlist.v
  " > /dev/null 2>&1 || { tail -20 "$out/netlist.log"; echo "FAIL phase sweep: yosys"; phase_failed=1; }
fi
if [ "$phase_failed" -eq 0 ]; then
  python3 "$root/tests/unit/ring/gate_delays.py" --cells "$(yosys-config --datdir)/simcells.v" "$out/cells_delayed.v" || { echo "FAIL phase sweep: cell models"; phase_failed=1; }
fi
rm -f "$out"/phase_*.log

ready=$((1 - phase_failed))
for delays in 1 2 3; do
  [ "$ready" -eq 1 ] || break
  python3 "$root/tests/unit/ring/gate_delays.py" \
    --seed $delays \
    --netlist "$out/ring_node_netlist.v" "$out/ring_node_delayed.v" \
    --netlist "$out/ring_bridge_netlist.v" "$out/ring_bridge_delayed.v" || { echo "FAIL phase sweep: delays"; phase_failed=1; ready=0; break; }
  iverilog -g2012 -s ring_phase_tb -o "$out/ring_phase_tb.vvp" \
    "$root/tests/unit/ring/ring_phase_tb.sv" \
    "$out/ring_node_delayed.v" \
    "$out/ring_bridge_delayed.v" \
    "$out/cells_delayed.v" \
    "$out/sg13g2_slgcp_1.v" \
    "$cells/sg13g2_udp.v" > "$out/phase_compile.log" 2>&1 || { cat "$out/phase_compile.log"; echo "FAIL phase sweep: compile"; phase_failed=1; ready=0; break; }
  for kind in write read; do
    log=$out/phase_${kind}_$delays.log
    timeout 300 vvp -n "$out/ring_phase_tb.vvp" +command=$kind +delays=$delays > "$log" 2>&1
    grep -E '^ERROR' "$log" | head -20
    result=$(grep -E '^(PASS|FAIL)' "$log" | tail -1)
    echo "phase sweep $kind, delay set $delays: ${result:-FAIL no result} ($(grep "^$kind phases" "$log"))"
    case "$result" in
      PASS) ;;
      *) phase_failed=1 ;;
    esac
  done
done
grep -h '^NOTE' "$out/phase_write_1.log" 2>/dev/null

status=0
if [ "$failed" -ne 0 ]; then
  echo "FAIL $failed of $runs runs"
  status=1
fi
if [ "$phase_failed" -ne 0 ]; then
  echo "FAIL phase sweep"
  status=1
fi
if [ "$status" -eq 0 ]; then
  echo "PASS $runs runs and the phase sweep"
fi
exit $status
