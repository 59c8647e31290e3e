import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="check_eco_layout.py must reject an ECO layout that moves cells, an SRAM, a supply wire or a clock wire.")
parser.add_argument("--base", required=True)
parser.add_argument("--scratch", required=True)
args = parser.parse_args()
os.makedirs(args.scratch, exist_ok=True)

# the base stands in for a clean ECO, and each bad input changes it once
with open(args.base) as source:
    lines = source.readlines()
placed = re.compile(r"^(\s*- \S+ (sg13g2_\S+) \+ PLACED \( )(-?\d+)( -?\d+ \) \S+.*)$")


def write(name, changed):
    path = os.path.join(args.scratch, name)
    with open(path, "w") as output:
        output.writelines(changed)
    return path


# 5% of the logic cells moved one site east
count = sum(1 for line in lines if placed.match(line) and "fill" not in line)
step = 19
moved = []
shifted = 0
for line in lines:
    match = placed.match(line)
    if match and "fill" not in match.group(2) and shifted * step < count:
        line = f"{match.group(1)}{int(match.group(3)) + 480}{match.group(4)}\n"
        shifted += 1
    moved.append(line)

# one SRAM mirrored
sram = [re.sub(r"(- u_buffer0\.u_macro RM_\S+ \+ \S+ \( -?\d+ -?\d+ \) )(\S+)", lambda m: m.group(1) + ("FN" if m.group(2) != "FN" else "N"), line)
        for line in lines]

# the first supply stripe one unit wider
supply = list(lines)
inside = False
for index, line in enumerate(supply):
    if line.startswith("SPECIALNETS"):
        inside = True
    elif inside and re.search(r"\+ ROUTED \S+ \d+", line):
        supply[index] = re.sub(r"(\+ ROUTED \S+ )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 2), line, count=1)
        break

# one clock wire segment dropped
clock = list(lines)
inside_clock = False
for index, line in enumerate(clock):
    if "+ USE CLOCK" in line:
        inside_clock = True
    elif inside_clock and line.strip().startswith("NEW "):
        del clock[index]
        break

cases = (
    ("the base against itself", args.base, 0, "held to the base"),
    ("5% of the cells moved", write("moved.def", moved), 1, "MISS  resized plus moved cells"),
    ("an SRAM mirrored", write("sram.def", sram), 1, "MISS  8 SRAMs"),
    ("a supply stripe widened", write("supply.def", supply), 1, "MISS  2 supply nets"),
    ("a clock wire dropped", write("clock.def", clock), 1, "clock nets keep their connections and wires"),
)
failed = 0
for name, path, expected_code, expected in cases:
    run = subprocess.run([sys.executable, "scripts/check_eco_layout.py", "--base", args.base, "--eco", path, "--max-changed-share", "4"],
                         capture_output=True, text=True)
    met = (run.returncode != 0) == bool(expected_code) and expected in run.stdout
    if expected_code and "MISS" not in run.stdout:
        met = False
    print(f"{'ok  ' if met else 'FAIL'} {name}: exit {run.returncode}, {'reports' if expected in run.stdout else 'does not report'} '{expected}'")
    failed += not met
sys.exit(1 if failed else 0)
