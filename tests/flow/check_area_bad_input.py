import argparse
import os
import subprocess
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="check_area.py must reject a database whose hold buffers take a tenth of the cell area.")
parser.add_argument("--database", required=True)
parser.add_argument("--scratch", required=True)
args = parser.parse_args()
os.makedirs(args.scratch, exist_ok=True)

# logic cells renamed as repair_timing -hold names its buffers, 10% of the cell area on top of the real ones
tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]
total = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
renamed = 0
for inst in cells:
    if renamed >= 0.10 * total:
        break
    if not inst.getMaster().isSequential():
        renamed += inst.getMaster().getWidth() * inst.getMaster().getHeight()
        inst.rename(f"hold{inst.getId()}")
if renamed < 0.09 * total:
    sys.exit(f"only {100 * renamed / total:.1f}% of the cell area renamed")
bad_database = os.path.join(args.scratch, "hold_heavy.odb")
design.writeDb(bad_database)

limits = ["--max-utilization", "70", "--max-hold-share", "8"]
cases = (
    ("good database", args.database, 0, "area targets met"),
    ("hold buffers over 10%", bad_database, 1, "MISS  hold buffers"),
)
failed = 0
for name, database, expected_code, expected in cases:
    run = subprocess.run(["openroad", "-no_init", "-python", "-exit", "scripts/check_area.py", database] + limits,
                         capture_output=True, text=True)
    met = (run.returncode != 0) == bool(expected_code) and expected in run.stdout
    print(f"{'ok  ' if met else 'FAIL'} {name}: exit {run.returncode}, {'reports' if expected in run.stdout else 'does not report'} '{expected}'")
    failed += not met
sys.exit(1 if failed else 0)
