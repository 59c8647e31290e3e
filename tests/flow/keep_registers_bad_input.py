import argparse
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="Synthesis must stop when a register that it is told to keep matches nothing.")
parser.add_argument("--scratch", required=True)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()
scratch = os.path.abspath(args.scratch)

# the flow's own synthesis step, with one misspelt register among the kept
# ones; it must stop at the keep step, before any netlist is written
kept = subprocess.run(["make", "-s", "-f", "flow/Makefile", "--eval", "print-keep:\n\t@echo $(SYNTH_KEEP_REGISTERS)", "print-keep"],
                      capture_output=True, text=True).stdout.strip()
if not kept:
    sys.exit("keep_registers_bad_input: SYNTH_KEEP_REGISTERS not found in the flow's settings")
log = os.path.join(scratch, "logs", "1_synth.log")
try:
    code = subprocess.run(["make", "-f", "flow/Makefile", f"OUT={scratch}", "synth",
                           f"SYNTH_KEEP_REGISTERS={kept} u_trellis.u_soft_decision.quad_lowe"],
                          capture_output=True, text=True, timeout=args.timeout).returncode
except subprocess.TimeoutExpired:
    sys.exit(f"keep_registers_bad_input: synthesis ran past {args.timeout} s (see {log})")
if not os.path.isfile(log):
    sys.exit(f"keep_registers_bad_input: no synthesis log at {log}")
text = open(log).read()
# every listed register is kept in turn; the misspelt one, last, stops the
# step at its own assertion
expected = "Assertion failed: selection contains 0 elements, less than the minimum number 1: @keep_ff"
kept_steps = text.count("Executing Verilog-2005 frontend: flow/keep_registers.v")
stopped = expected in text and text.index(expected) > text.rfind("Executing Verilog-2005 frontend: flow/keep_registers.v")
met = code != 0 and stopped and kept_steps == len(kept.split()) and not os.path.exists(os.path.join(scratch, "1_synth.v"))
print(f"{'ok  ' if met else 'FAIL'} misspelt register: exit {code}, {kept_steps} of {len(kept.split())} listed registers kept, "
      f"{'stops' if stopped else 'does not stop'} at the misspelt one with '{expected}'")
sys.exit(0 if met else 1)
