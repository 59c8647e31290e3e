import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="burst_cycles.py must reject a workload run over the burst budget and one that printed no figure.")
parser.add_argument("--log", required=True, help="output of a passing workload run")
parser.add_argument("--scratch", required=True)
args = parser.parse_args()
os.makedirs(args.scratch, exist_ok=True)

text = open(args.log).read()
slow, count = re.subn(r"(?m)^FIGURE cycles_per_burst \d+$", "FIGURE cycles_per_burst 2100", text)
if count != 1:
    sys.exit(f"found {count} cycles_per_burst figures in {args.log}")
over_budget = os.path.join(args.scratch, "over_budget.log")
open(over_budget, "w").write(slow)
silent = os.path.join(args.scratch, "no_figure.log")
open(silent, "w").write(re.sub(r"(?m)^FIGURE cycles_per_burst \d+\n", "", text))

cases = (
    ("good run", args.log, 0, "one burst every"),
    ("2,100 cycles a burst", over_budget, 1, "MISS  2100 cycles per burst, over the budget of 2048"),
    ("no figure", silent, 1, "MISS  0 FIGURE cycles_per_burst lines"),
)
failed = 0
for name, log, expected_code, expected in cases:
    run = subprocess.run([sys.executable, "scripts/burst_cycles.py", log], capture_output=True, text=True)
    met = (run.returncode != 0) == bool(expected_code) and expected in run.stdout
    print(f"{'ok  ' if met else 'FAIL'} {name}: exit {run.returncode}, {'reports' if expected in run.stdout else 'does not report'} '{expected}'")
    failed += not met
sys.exit(1 if failed else 0)
