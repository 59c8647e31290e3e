"""Cells by unit and kind from the reports of scripts/cells_by_kind.tcl.

A kind's cells in a unit are what the unit loses when that kind's
operators are taken out (kind_KIND.txt against kind_none.txt). Buffers
(sg13g2_buf_1 to sg13g2_buf_16) are left out, because the flow removes them
before the floorplan, and so are the emptied wrappers. The dividers are
modules of their own (fraction_divider) and count whole. What no kind takes
is split into flip-flops and the rest. Multipliers and register-file reads
by index are listed by shape. Usage:
    python3 scripts/cells_by_kind.py DIRECTORY
"""

import collections
import os
import re
import sys

from cells_by_unit import unit_of

# Taking out a multiplexer, comparator or one-hot select disturbs the
# optimization of the logic around it, so those kinds are not measured
# apart; they stay in the rest with the control logic.
KINDS = ("multiply", "add", "shift", "index")

def read(path):
    report = open(path).read()
    cells = collections.Counter()
    flops = collections.Counter()
    dividers = collections.Counter()
    found = False
    for match in re.finditer(r"=== (\S+) ===(.*?)(?==== |\Z)", report, re.S):
        name, body = match.groups()
        if name.startswith("kind_"):
            continue
        if re.search(r"^\s+\d+\s+\S+\s+cells$", body, re.M) is None:
            raise SystemExit(f"{path}: no cell count for {name}")
        kit = sum(int(count) for count, cell in re.findall(r"^\s+(\d+)\s+\S+\s+((?:sg13g2|RM_IHPSG13)_\S+)$", body, re.M)
                  if not re.match(r"sg13g2_buf_\d+$", cell))
        unit = unit_of(name)
        cells[unit] += kit
        if name.startswith("fraction_divider$"):
            dividers[unit] += kit
        flops[unit] += sum(int(count) for count in re.findall(r"^\s+(\d+)\s+\S+\s+sg13g2_s?dfrbpq?_\d$", body, re.M))
        found = True
    if not found:
        raise SystemExit(f"{path}: no modules")
    return cells, flops, dividers

base, flops, dividers = read(os.path.join(sys.argv[1], "kind_none.txt"))
costs = {kind: read(os.path.join(sys.argv[1], f"kind_{kind}.txt"))[0] for kind in KINDS}

columns = ("cells", "flip-flops", "divide") + KINDS + ("rest",)
print(f"{'unit':18s}" + "".join(f" {column:>10s}" for column in columns))
totals = collections.Counter()
for unit in sorted(base, key=lambda unit: -base[unit]):
    row = {"cells": base[unit], "flip-flops": flops[unit], "divide": dividers[unit]}
    for kind in KINDS:
        row[kind] = base[unit] - costs[kind][unit]
    row["rest"] = base[unit] - flops[unit] - dividers[unit] - sum(row[kind] for kind in KINDS)
    totals.update(row)
    print(f"{unit:18s}" + "".join(f" {row[column]:10d}" for column in columns))
print(f"{'total':18s}" + "".join(f" {totals[column]:10d}" for column in columns))

# shapes: kind_multiply_mul_A_B_Y_SIGNS, kind_index_bmux_WIDTH_SELECT and
# kind_index_shiftx_A_B_Y_SIGNS
for kind, title in (("multiply", "multipliers (A x B bits)"), ("index", "reads by index")):
    report = open(os.path.join(sys.argv[1], f"kind_{kind}.txt")).read()
    shapes = collections.defaultdict(collections.Counter)
    for match in re.finditer(r"=== (\S+) ===(.*?)(?==== |\Z)", report, re.S):
        name, body = match.groups()
        for count, sub in re.findall(r"^\s+(\d+)\s+-\s+(kind_\S+)$", body, re.M):
            fields = sub.split("_")
            if fields[2] == "mul":
                shape = f"{fields[3]}x{fields[4]}"
            elif fields[2] in ("bmux", "demux"):
                shape = f"{fields[2]} {fields[3]} bits of {2 ** int(fields[4])}"
            else:
                shape = f"{fields[2]} {fields[5]} of {fields[3]} bits"
            shapes[unit_of(name)][shape] += int(count)
    print(f"\n{title}")
    for unit in sorted(shapes):
        listing = ", ".join(f"{count} x {shape}" for shape, count in sorted(shapes[unit].items()))
        print(f"  {unit}: {listing}")
