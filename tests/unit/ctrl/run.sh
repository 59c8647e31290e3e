#!/bin/sh
# usage: run.sh [build directory]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../../rtl
build=${1:-$here/../../../build/unit/ctrl}
mkdir -p "$build"
build=$(cd "$build" && pwd)

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done
: "${PDK_ROOT:?FAIL PDK_ROOT is not set}"
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Icarus cannot parse the whole cell library, so the clock gate cell is
# taken out of it on its own.
{
  echo '`timescale 1ns/10ps'
  awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$stdcell/sg13g2_stdcell.v"
} > "$build/sg13g2_slgcp_1.v"
grep -q endmodule "$build/sg13g2_slgcp_1.v" || { echo "FAIL clock gate cell not found"; exit 1; }
cells="$build/sg13g2_slgcp_1.v $stdcell/sg13g2_udp.v"
macro="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

failures=0

simulate() {
  name=$1
  directory=$2
  shift 2
  iverilog -g2012 -I "$directory" -o "$directory/$name.vvp" "$@"
  (cd "$directory" && vvp -n "$name.vvp") > "$directory/$name.log" 2>&1 || true
  tail -n 3 "$directory/$name.log"
}

expect_pass() {
  if grep -q "^PASS" "$1" && ! grep -q "^FAIL" "$1"; then
    return 0
  fi
  echo "MISS $(basename "$1" .log)"
  failures=$((failures + 1))
}

expect_fail() {
  if grep -q "^FAIL" "$1"; then
    echo "the check failed as it must on bad input"
    return 0
  fi
  echo "MISS $(basename "$1" .log) passed on bad input"
  failures=$((failures + 1))
}

# wrappers and transmit pipe
simulate sram_512x32 "$build" -DFUNCTIONAL "$here/sram_512x32_tb.sv" "$rtl/sram_512x32.sv" $macro
expect_pass "$build/sram_512x32.log"

simulate transmit_pipe "$build" "$here/transmit_pipe_tb.sv" "$rtl/transmit_pipe.sv"
expect_pass "$build/transmit_pipe.log"

simulate synchronizers "$build" "$here/synchronizers_tb.sv" "$rtl/synchronizer.sv" \
  "$rtl/reset_synchronizer.sv" "$rtl/clock_gate.sv" $cells
expect_pass "$build/synchronizers.log"

# intake against the model over 20 seeds, four at a time, then once with a
# corrupted expectation
seed=1
while [ $seed -le 20 ]; do
  for lane in 1 2 3 4; do
    mkdir -p "$build/intake/$seed"
    python3 "$here/intake_vectors.py" --seed $seed "$build/intake/$seed" > /dev/null
    simulate intake "$build/intake/$seed" "$here/intake_tb.sv" "$rtl/intake.sv" "$rtl/clock_gate.sv" $cells &
    seed=$((seed + 1))
  done
  wait
done
seed=1
while [ $seed -le 20 ]; do
  grep -q "^PASS" "$build/intake/$seed/intake.log" || echo "seed $seed"
  expect_pass "$build/intake/$seed/intake.log"
  seed=$((seed + 1))
done

mkdir -p "$build/intake_bad"

python3 "$here/intake_vectors.py" --corrupt "$build/intake_bad"
simulate intake "$build/intake_bad" "$here/intake_tb.sv" "$rtl/intake.sv" "$rtl/clock_gate.sv" $cells
expect_fail "$build/intake_bad/intake.log"

# soft output against the model, then once with a corrupted expectation
mkdir -p "$build/soft_output" "$build/soft_output_bad"
python3 "$here/soft_output_vectors.py" "$build/soft_output"
simulate soft_output "$build/soft_output" -DFUNCTIONAL "$here/soft_output_tb.sv" "$rtl/soft_output.sv" \
  "$rtl/clock_gate.sv" $cells "$rtl/sram_512x32.sv" $macro
expect_pass "$build/soft_output/soft_output.log"

python3 "$here/soft_output_vectors.py" --corrupt "$build/soft_output_bad"
simulate soft_output "$build/soft_output_bad" -DFUNCTIONAL "$here/soft_output_tb.sv" "$rtl/soft_output.sv" \
  "$rtl/clock_gate.sv" $cells "$rtl/sram_512x32.sv" $macro
expect_fail "$build/soft_output_bad/soft_output.log"

# model
python3 "$here/test_models.py" || { echo "MISS model"; failures=$((failures + 1)); }

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures unit tests missed"
  exit 1
fi
echo "PASS all unit tests"
