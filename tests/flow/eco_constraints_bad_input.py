import argparse
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="check_eco_constraints.tcl must pass the ECO's mode files and reject the base's.")
parser.add_argument("--database", required=True)
parser.add_argument("--scratch", required=True)
args = parser.parse_args()
os.makedirs(args.scratch, exist_ok=True)

# an ECO mode file that lost its two tightened lines
stripped = os.path.join(args.scratch, "func_stripped.sdc")
with open("constraints/eco/func.sdc") as source, open(stripped, "w") as output:
    for line in source:
        if not line.startswith(("set_clock_uncertainty", "set_max_transition")):
            output.write(line)

cases = (
    ("ECO func", "constraints/eco/func.sdc", 0, "targets met"),
    ("ECO shift", "constraints/eco/shift.sdc", 0, "targets met"),
    ("base func", "constraints/func.sdc", 1, "hold uncertainty 0.0400 ns, under 0.06 ns"),
    ("base shift", "constraints/shift.sdc", 1, "max transition 1.5000 ns, over 1.0 ns"),
    ("ECO func without its two lines", stripped, 1, "MISS"),
)
failed = 0
for name, sdc, expected_code, expected in cases:
    environment = dict(os.environ, CHECK_DB=args.database, CHECK_SDC=sdc, CHECK_SCRATCH=args.scratch)
    run = subprocess.run(["openroad", "-no_init", "-exit", "scripts/check_eco_constraints.tcl"],
                         capture_output=True, text=True, env=environment)
    met = (run.returncode != 0) == bool(expected_code) and expected in run.stdout
    print(f"{'ok  ' if met else 'FAIL'} {name}: exit {run.returncode}, {'reports' if expected in run.stdout else 'does not report'} '{expected}'")
    failed += not met
sys.exit(1 if failed else 0)
