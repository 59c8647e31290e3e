import argparse
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="check_clocks.tcl must reject an SRAM without its clock and a clock net with 9 loads.")
parser.add_argument("--database", required=True, help="database after clock tree synthesis")
parser.add_argument("--scratch", required=True)
args = parser.parse_args()
os.makedirs(args.scratch, exist_ok=True)

def load():
    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    return tech, design, design.getBlock()

# u_buffer0's clock pin taken off the tree
tech, design, block = load()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and re.search(r"(^|\.)u_buffer0\.", inst.getName())]
if len(macros) != 1:
    sys.exit(f"found {len(macros)} instances of u_buffer0's macro")
clock_pin = macros[0].findITerm("A_CLK")
if clock_pin is None or clock_pin.getNet() is None:
    sys.exit("u_buffer0's macro has no connected A_CLK")
clock_pin.disconnect()
unclocked = os.path.join(args.scratch, "sram_unclocked.odb")
design.writeDb(unclocked)

# two leaf nets of the clk_eq tree, with flops moved from one to the other until it has 9 loads
tech, design, block = load()
leaves = []
pending = [block.findBTerm("clk_eq").getNet()]
seen = set()
while pending:
    net = pending.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    flops = [iterm for iterm in loads if iterm.getMTerm().getName() == "CLK" and iterm.getInst().getMaster().findMTerm("Q") is not None]
    if loads and len(flops) == len(loads):
        leaves.append((net, flops))
    for iterm in loads:
        if iterm not in flops and not iterm.getInst().getMaster().isBlock():
            pending += [other.getNet() for other in iterm.getInst().getITerms() if other.isOutputSignal() and other.getNet() is not None]
small = sorted((leaf for leaf in leaves if len(leaf[1]) <= 8), key=lambda leaf: -len(leaf[1]))
if len(small) < 2:
    sys.exit(f"found {len(small)} clk_eq nets of at most 8 flops, too few to build a net of 9 loads")
target, target_flops = small[0]
moved = 0
for net, flops in small[1:]:
    for iterm in flops:
        if len(target_flops) + moved >= 9:
            break
        iterm.disconnect()
        iterm.connect(target)
        moved += 1
overloaded = os.path.join(args.scratch, "nine_loads.odb")
design.writeDb(overloaded)

cases = (
    ("good database", args.database, 0, "clock targets met"),
    ("SRAM clock disconnected", unclocked, 1, "MISS  SRAM u_buffer0"),
    ("clock net with 9 loads", overloaded, 1, f"{target.getName()} (9)"),
)
failed = 0
for name, database, expected_code, expected in cases:
    run = subprocess.run(["openroad", "-no_init", "-exit", "-db", database, "scripts/check_clocks.tcl"], capture_output=True, text=True)
    met = (run.returncode != 0) == bool(expected_code) and expected in run.stdout
    print(f"{'ok  ' if met else 'FAIL'} {name}: exit {run.returncode}, {'reports' if expected in run.stdout else 'does not report'} '{expected}'")
    if not met:
        print("\n".join(line for line in run.stdout.splitlines() if line.startswith("MISS"))[:3000])
    failed += not met
sys.exit(1 if failed else 0)
