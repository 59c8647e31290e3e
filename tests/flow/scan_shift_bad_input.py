import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="scan_shift.py must reject a flop with scan enable tied low and a chain cut at one flop.")
parser.add_argument("--netlist", required=True, help="netlist written from a stitched database")
parser.add_argument("--scratch", required=True)
args = parser.parse_args()
os.makedirs(args.scratch, exist_ok=True)

text = open(args.netlist).read()
flops = list(re.finditer(r"sg13g2_sdfrbpq?_\d\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S))
if len(flops) < 2000:
    sys.exit(f"found {len(flops)} scan flops in {args.netlist}")

def edit(flop, pin, value, name):
    body = flop.group(2)
    changed, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({value})", body)
    if count != 1:
        sys.exit(f"found {count} {pin} pins on {flop.group(1)}")
    path = os.path.join(args.scratch, name)
    open(path, "w").write(text[:flop.start(2)] + changed + text[flop.end(2):])
    return path

# one flop that takes D during shift, chosen where D differs from the scan
# input, and one whose scan input is tied off
def pin(flop, name):
    return re.search(rf"\.{name}\s*\(\s*([^()]*?)\s*\)", flop.group(2)).group(1)

unlike = [flop for flop in flops[1000:] if pin(flop, "D") != pin(flop, "SCD")]
enable_low = edit(unlike[0], "SCE", "1'b0", "scan_enable_low.v")
cut_chain = edit(flops[2000], "SCD", "1'b0", "cut_chain.v")

cases = (
    ("good netlist", args.netlist, 0, "flops shift intact"),
    ("scan enable tied low", enable_low, 1, "bits out of scan_out"),
    ("chain cut", cut_chain, 1, "does not trace: 0 scan loads after"),
)
failed = 0
for number, (name, netlist, expected_code, expected) in enumerate(cases):
    run = subprocess.run([sys.executable, "scripts/scan_shift.py", netlist, "--work", os.path.join(args.scratch, f"work{number}")],
                         capture_output=True, text=True)
    met = (run.returncode != 0) == bool(expected_code) and expected in run.stdout
    print(f"{'ok  ' if met else 'FAIL'} {name}: exit {run.returncode}, {'reports' if expected in run.stdout else 'does not report'} '{expected}'")
    if not met:
        print(run.stdout[-2000:])
    failed += not met
sys.exit(1 if failed else 0)
