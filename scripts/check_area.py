import argparse
import fnmatch
import os
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Utilization and hold-buffer share of a database.")
parser.add_argument("database")
parser.add_argument("--max-utilization", type=float, required=True, help="percent of the core")
parser.add_argument("--max-hold-share", type=float, required=True, help="percent of the standard-cell area")
parser.add_argument("--hold-pattern", default="hold*", help="instance names that repair_timing -hold gives its buffers")
args = parser.parse_args()
if not os.path.isfile(args.database):
    sys.exit(f"check_area: {args.database} is missing")

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
if block is None:
    sys.exit(f"check_area: {args.database} holds no block")
dbu = block.getDbUnitsPerMicron()

def square_microns(value):
    return value / dbu / dbu

# filler, decap and antenna cells are physical only and count in neither figure
physical = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP")
core = block.getCoreArea()
core_area = square_microns(core.dx() * core.dy())
macro_area = cell_area = hold_area = 0
hold_count = 0
hold_masters = set()
for inst in block.getInsts():
    master = inst.getMaster()
    area = square_microns(master.getWidth() * master.getHeight())
    if master.isBlock():
        macro_area += area
    elif master.getType() not in physical:
        cell_area += area
        if fnmatch.fnmatchcase(inst.getName(), args.hold_pattern):
            hold_area += area
            hold_count += 1
            hold_masters.add(master.getName())
if core_area <= 0 or cell_area <= 0:
    sys.exit(f"check_area: {args.database} has no core or no standard cells")

utilization = 100 * (cell_area + macro_area) / core_area
hold_share = 100 * hold_area / cell_area
rows = (
    ("core", f"{core_area:,.0f} um2", ""),
    ("standard cells", f"{cell_area:,.0f} um2", ""),
    ("macros", f"{macro_area:,.0f} um2", ""),
    ("utilization", f"{utilization:.2f}%", f"at most {args.max_utilization:g}%"),
    (f"hold buffers ({hold_count} named {args.hold_pattern})", f"{hold_area:,.0f} um2", ""),
    ("hold buffers of cell area", f"{hold_share:.2f}%", f"under {args.max_hold_share:g}%"),
)
for name, value, limit in rows:
    print(f"{name:<36} {value:>16}  {limit}")
if hold_masters:
    print(f"hold buffer cells: {' '.join(sorted(hold_masters))}")

misses = []
if utilization > args.max_utilization:
    misses.append(f"utilization {utilization:.2f}% over {args.max_utilization:g}%")
if hold_share >= args.max_hold_share:
    misses.append(f"hold buffers {hold_share:.2f}% of cell area, not under {args.max_hold_share:g}%")
for message in misses:
    print("MISS  " + message)
if misses:
    sys.exit(1)
print("area targets met")
