import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from model import schedule

parser = argparse.ArgumentParser(description="Cycles per burst of the bench's workload run against the burst period budget.")
parser.add_argument("log", help="output of the bench run +test=workload")
parser.add_argument("--rtl", default="rtl/burst_equalizer.sv", help="top whose BRANCH_METRIC_UNITS default is the setting")
parser.add_argument("--units", type=int, help="branch-metric units of the run, if not the setting")
parser.add_argument("--budget", type=int, default=2048, help="cycles per burst")
args = parser.parse_args()

for path in (args.log, args.rtl):
    if not os.path.isfile(path):
        sys.exit(f"burst_cycles: {path} is missing")

units = args.units
if units is None:
    match = re.search(r"parameter\s+int\s+BRANCH_METRIC_UNITS\s*=\s*(\d+)", open(args.rtl).read())
    if not match:
        sys.exit(f"burst_cycles: no BRANCH_METRIC_UNITS default in {args.rtl}")
    units = int(match.group(1))

text = open(args.log).read()
figures = re.findall(r"^FIGURE cycles_per_burst (\d+)\s*$", text, re.M)
passed = re.search(r"^BENCH PASS\s*$", text, re.M) is not None and "BENCH FAIL" not in text
if "test workload" not in text:
    sys.exit(f"burst_cycles: {args.log} is not the output of the workload run")

rows = (
    ("branch-metric units", str(units)),
    ("bench verdict", "pass" if passed else "FAIL"),
    ("measured cycles per burst", figures[0] if len(figures) == 1 else "none" if not figures else "several"),
    ("model burst period", str(schedule.burst_period(units))),
    ("trellis cycles (model)", str(schedule.stage_cycles(units)["trellis"])),
    ("budget", f"at most {args.budget}"),
)
for name, value in rows:
    print(f"{name:<28} {value:>10}")

misses = []
if len(figures) != 1:
    misses.append(f"{len(figures)} FIGURE cycles_per_burst lines in {args.log}")
elif int(figures[0]) > args.budget:
    misses.append(f"{figures[0]} cycles per burst, over the budget of {args.budget}")
if not passed:
    misses.append("the workload run did not pass")
for message in misses:
    print("MISS  " + message)
if misses:
    sys.exit(1)
print(f"one burst every {figures[0]} cycles at {units} branch-metric units")
