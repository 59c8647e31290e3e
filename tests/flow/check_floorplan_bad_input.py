import argparse
import os
import re
import subprocess
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="check_floorplan.py must reject a mirrored north SRAM and signals allowed onto TopMetal1.")
parser.add_argument("--floorplan", required=True)
parser.add_argument("--placed", required=True)
parser.add_argument("--scratch", required=True)
args = parser.parse_args()
os.makedirs(args.scratch, exist_ok=True)

# u_buffer0 turned to face north, away from the logic
tech = Tech()
design = Design(tech)
design.readDb(args.placed)
turned = [inst for inst in design.getBlock().getInsts()
          if inst.getMaster().isBlock() and re.search(r"(^|\.)u_buffer0\.", inst.getName())]
if len(turned) != 1:
    sys.exit(f"found {len(turned)} instances of u_buffer0's macro")
box = turned[0].getBBox()
turned[0].setPlacementStatus("PLACED")
turned[0].setOrient("MX")
turned[0].setLocation(box.xMin(), box.yMin())
turned[0].setPlacementStatus("FIRM")
bad_database = os.path.join(args.scratch, "turned_sram.odb")
design.writeDb(bad_database)

# settings that let signals route on TopMetal1
bad_settings = os.path.join(args.scratch, "config.mk")
with open("flow/config.mk") as source, open(bad_settings, "w") as target:
    target.write(re.sub(r"(?m)^export MAX_ROUTING_LAYER = .*$", "export MAX_ROUTING_LAYER = TopMetal1", source.read()))

cases = (
    ("mirrored SRAM", ["--placed", bad_database], "MISS  u_buffer0 is R0"),
    ("TopMetal1 signals", ["--settings", bad_settings, "--placed", args.placed], "MISS  setting MAX_ROUTING_LAYER is Metal5"),
)
failed = 0
for name, options, expected in cases:
    run = subprocess.run(["openroad", "-no_init", "-python", "-exit", "scripts/check_floorplan.py",
                          "--floorplan", args.floorplan] + options, capture_output=True, text=True)
    rejected = run.returncode != 0 and expected in run.stdout
    print(f"{'ok  ' if rejected else 'FAIL'} {name}: exit {run.returncode}, {'reports' if expected in run.stdout else 'does not report'} '{expected}'")
    failed += not rejected
sys.exit(1 if failed else 0)
