import argparse
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="reset_xcheck.py must reject an enable register without its reset value and a floating ring_out_valid.")
parser.add_argument("--design", default="design.json")
parser.add_argument("--netlist", required=True)
parser.add_argument("--scratch", required=True)
args = parser.parse_args()
os.makedirs(args.scratch, exist_ok=True)

# RTL whose enable register resets to an unknown value
rtl = os.path.join(args.scratch, "rtl")
shutil.rmtree(rtl, ignore_errors=True)
shutil.copytree("rtl", rtl)
bridge = os.path.join(rtl, "ring_bridge.sv")
text, count = re.subn(r"enable <= 1'b0;", "enable <= 1'bx;", open(bridge).read())
if count != 1:
    sys.exit(f"found {count} resets of enable in ring_bridge.sv")
open(bridge, "w").write(text)
design = json.load(open(args.design))
design["files"] = [os.path.abspath(os.path.join(args.scratch, path)) if path.startswith("rtl/") else os.path.abspath(path)
                   for path in design["files"]]
bad_design = os.path.join(args.scratch, "design.json")
json.dump(design, open(bad_design, "w"), indent=2)

# netlist in which nothing drives ring_out_valid
text, count = re.subn(r"\.Q\(ring_out_valid\)", ".Q(ring_out_valid_lost)", open(args.netlist).read())
if count != 1:
    sys.exit(f"found {count} drivers of ring_out_valid in {args.netlist}")
bad_netlist = os.path.join(args.scratch, "floating_ring_out_valid.v")
open(bad_netlist, "w").write(text)

cases = (
    ("good RTL and netlist", ["--rtl", args.design, "--netlist", args.netlist], 0, "no control output unknown after reset"),
    ("enable reset to X", ["--rtl", bad_design], 1, "MISS  rtl seed 1: sample_ready unknown"),
    ("floating ring_out_valid", ["--netlist", bad_netlist], 1, "MISS  floating_ring_out_valid seed 1: ring_out_valid unknown"),
)
failed = 0
for number, (name, options, expected_code, expected) in enumerate(cases):
    work = os.path.join(args.scratch, f"work{number}")
    run = subprocess.run([sys.executable, "scripts/reset_xcheck.py", "--seeds", "1", "--work", work] + options,
                         capture_output=True, text=True)
    met = (run.returncode != 0) == bool(expected_code) and expected in run.stdout
    print(f"{'ok  ' if met else 'FAIL'} {name}: exit {run.returncode}, {'reports' if expected in run.stdout else 'does not report'} '{expected}'")
    failed += not met
sys.exit(1 if failed else 0)
