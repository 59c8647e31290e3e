import math
import os
import re

import odb
from openroad import Design, Tech

out = os.environ["OUT"]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/load.tcl")
design.readDb(f"{out}/2_1_netlist.odb")
block = design.getBlock()
db = design.getDb()

def um(value):
    return design.micronToDBU(value)

def snap(value, pitch):
    return round(value / pitch) * pitch

# outline from the scan-replaced cell area and the macros
site = next(lib.findSite("CoreSite") for lib in db.getLibs() if lib.findSite("CoreSite"))
site_width = site.getWidth() / 1000
row_height = site.getHeight() / 1000
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cell_area = sum(inst.getMaster().getArea() for inst in block.getInsts() if not inst.getMaster().isBlock()) / 1e6
macro_area = sum(inst.getMaster().getArea() for inst in macros) / 1e6
utilization = float(os.environ["CORE_UTILIZATION"]) / 100
aspect = float(os.environ["ASPECT_RATIO"])
core_area = (cell_area + macro_area) / utilization
core_width = snap(math.sqrt(core_area * aspect), site_width)
core_height = snap(core_area / core_width, row_height)
margin_x = snap(float(os.environ["CORE_MARGIN"]), site_width)
margin_y = snap(float(os.environ["CORE_MARGIN"]), row_height)
print(f"cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2")
print(f"core {core_width:.2f} x {core_height:.2f} um, utilization {100 * (cell_area + macro_area) / (core_width * core_height):.2f}%")

core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
die = (0, 0, core_width + 2 * margin_x, core_height + 2 * margin_y)
design.evalTclString(f"initialize_floorplan -site CoreSite -die_area {{{' '.join(map(str, die))}}} -core_area {{{' '.join(map(str, core))}}}")

# tracks on the cells' grid
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
design.evalTclString("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28")
design.evalTclString("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

# SRAM rows: pins face the logic band, north row in R0 and south row mirrored
by_wrapper = {}
for inst in macros:
    parts = re.split(r"(?<!\\)\.", inst.getName())
    by_wrapper[parts[-2]] = inst
macro_width = macros[0].getMaster().getWidth() / 1000
macro_height = macros[0].getMaster().getHeight() / 1000
channel = float(os.environ["MACRO_CHANNEL"])
halo = float(os.environ["MACRO_HALO"])
columns = (core[0],
           core[0] + macro_width + channel,
           core[2] - 2 * macro_width - channel,
           core[2] - macro_width)
columns = [snap(x - core[0], site_width) + core[0] for x in columns]
gap = (columns[1] + macro_width + halo, columns[2] - halo)
if gap[1] - gap[0] < 150:
    raise SystemExit(f"core {core_width:.0f} um wide leaves {gap[1] - gap[0]:.0f} um for the pin gaps")
north_y = math.floor((core[3] - macro_height - core[1]) / row_height) * row_height + core[1]
for setting, y, orient in (("NORTH_ROW", north_y, "R0"), ("SOUTH_ROW", core[1], "MX")):
    for name, x in zip(os.environ[setting].split(), columns):
        inst = by_wrapper[name]
        inst.setOrient(orient)
        inst.setLocation(um(x), um(y))
        inst.setPlacementStatus("FIRM")
        print(f"{name} {orient} at {x:.2f} {y:.2f}")
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

# pins
def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]

north = (["sample_valid", "sample_ready", "sample_first", "sample_last"] + bus("sample_carrier", 5)
         + bus("sample_slot", 3) + bus("sample_data", 32) + ["clk_eq", "rst_eq_n"] + bus("sample_data", 64)[32:])
south = (["soft_valid", "soft_ready", "soft_first", "soft_last"] + bus("soft_carrier", 5) + bus("soft_slot", 3)
         + bus("soft_data", 64) + ["ring_in_valid"] + bus("ring_in_data", 8) + ["clk_ring", "rst_ring_n"]
         + ["ring_out_valid"] + bus("ring_out_data", 8) + ["scan_en", "test_mode"] + bus("scan_in", 10) + bus("scan_out", 10))
west = bus("tx_in_data", 36) + ["clk_tx", "rst_tx_n"] + bus("tx_in_data", 72)[36:]
east = bus("tx_out_data", 72)
placed = north + south + west + east
missing = sorted({bterm.getName() for bterm in block.getBTerms()} - set(placed))
if missing or len(placed) != len(set(placed)):
    raise SystemExit(f"pins without a side: {' '.join(missing)}")

vertical = os.environ["PIN_LAYERS_VERTICAL"].split()
horizontal = os.environ["PIN_LAYERS_HORIZONTAL"].split()
track = 0.48
for names, y in ((north, die[3]), (south, die[1])):
    pitch = snap((gap[1] - gap[0]) / (len(names) + 1), track)
    start = snap((gap[0] + gap[1]) / 2 - pitch * (len(names) - 1) / 2, track)
    for index, name in enumerate(names):
        design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {vertical[0]} -location {{{start + index * pitch:.3f} {y}}} -force_to_die_boundary -placed_status")

track = 0.42
pitch = 4 * track
middle = (die[1] + die[3]) / 2
for names, x in ((west, die[0]), (east, die[2])):
    start = snap(middle - pitch * (len(names) - 1) / 2, track)
    for index, name in enumerate(names):
        layer = horizontal[index % len(horizontal)]
        design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {start + index * pitch:.3f}}} -force_to_die_boundary -placed_status")

# Both transmit stages are placed by hand beside their pins and fixed,
# because the placer would pull the second stage next to the first.
rows = list(block.getRows())
def row_at(y):
    return next(row for row in rows if row.getBBox().yMin() <= y < row.getBBox().yMax())

reach = float(os.environ["TX_STAGE_REACH"])
columns = 3

# room for the widest scan flop, so that repair can upsize in place
width = max(master.getWidth() for lib in db.getLibs() for master in lib.getMasters()
            if master.getName().startswith("sg13g2_sdf")) / 1000 + 2 * site_width
for stage, x_edge, step in (("stage_west", core[0], 1), ("stage_east", core[2], -1)):
    members = {}
    for inst in block.getInsts():
        match = re.search(rf"u_transmit\.{stage}\\\[(\d+)\\\]", inst.getName())
        if match:
            members[int(match.group(1))] = inst
    if sorted(members) != list(range(72)):
        raise SystemExit(f"u_transmit has {len(members)} {stage} registers, not 72")
    bottom = row_at(um(middle - (72 // columns) * row_height / 2)).getBBox().yMin() / 1000
    for bit, inst in sorted(members.items()):
        column, row = bit % columns, bit // columns
        y = bottom + row * row_height
        x = x_edge + column * width + site_width if step > 0 else x_edge - (column + 1) * width + site_width
        x = snap(x - core[0], site_width) + core[0]
        inst.setOrient(row_at(um(y + row_height / 2)).getOrient())
        inst.setLocation(um(x), um(y))
        inst.setPlacementStatus("FIRM")
    print(f"{stage}: 72 registers fixed within {columns * width:.0f} um of the {'west' if step > 0 else 'east'} edge")

design.writeDb(f"{out}/2_2_floorplan.odb")
