import argparse
import collections
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Draw the placed cells by unit, the SRAMs, the transmit stages and the pins of a database.")
parser.add_argument("--db", default="build/flow/6_final.odb")
parser.add_argument("--image", default="build/flow/floorplan.png")
parser.add_argument("--width", type=int, default=600)
args = parser.parse_args()

if not os.path.isfile(args.db):
    sys.exit(f"floorplan image: no database at {args.db}")

UNITS = (
    ("intake", ("u_intake",), 0x2f6fb0),
    ("channel estimator", ("u_estimator",), 0xf0a030),
    ("prefilter design", ("u_prefilter_design",), 0x3a9a48),
    ("prefilter", ("u_prefilter",), 0x9467bd),
    ("trellis engine", ("u_trellis",), 0x5fc4c0),
    ("soft output", ("u_soft_output",), 0xd4b800),
    ("register ring", ("u_ring_node", "u_ring_bridge"), 0x8c5a3c),
    ("SRAM wrappers", ("u_buffer0", "u_buffer1", "u_buffer2", "u_buffer3", "u_inverse", "u_combined", "u_soft0", "u_soft1"), 0xf08cb4),
)
STAGES = ("stage_west", "stage_east")
STAGE_COLOR = 0xe00000
OTHER_COLOR = 0xcfcfcf
SRAM_COLOR = 0xf6f6f6
DARK = 0x202020

owner = {instance: index for index, (_, instances, _) in enumerate(UNITS) for instance in instances}

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
if block is None:
    sys.exit(f"floorplan image: {args.db} holds no block")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

def split(name):
    return re.split(r"(?<!\\)[./]", name)

def unit_of(name):
    parts = split(name)
    return owner.get(parts[0]) if len(parts) > 1 else None

# cells
srams = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        srams.append(inst)
    elif master.getType() == "CORE":
        cells.append(inst)
if not srams:
    sys.exit(f"floorplan image: no SRAM in {args.db}")

index = {inst.getId(): number for number, inst in enumerate(cells)}
unit = [unit_of(inst.getName()) for inst in cells]
missing = [name for number, (name, _, _) in enumerate(UNITS) if number not in unit]
if missing:
    sys.exit(f"floorplan image: no cells of {', '.join(missing)} in {args.db}")

def stage_of(name):
    parts = split(name)
    match = re.match(r"(stage_west|stage_east)\b", parts[1]) if parts[0] == "u_transmit" and len(parts) > 1 else None
    return match.group(1) if match else None

stage = [stage_of(inst.getName()) for inst in cells]
for name in STAGES:
    if name not in stage:
        sys.exit(f"floorplan image: no {name} registers of u_transmit in {args.db}")

# Synthesis flattens the design, so only registers and named wires keep their
# unit in the name. Each gate with a generated name (_123_) takes the unit that
# most of its neighbours on signal nets already have, in rounds outward from
# the named cells. Nets of more than 16 pins (resets, enables) give no vote.
generated = [re.fullmatch(r"_\d+_", inst.getName()) is not None for inst in cells]
neighbours = [[] for _ in cells]
net_votes = [[] for _ in cells]
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    members = [index.get(term.getInst().getId()) for term in net.getITerms()]
    members = [member for member in members if member is not None]
    if len(members) < 2 or len(members) > 16:
        continue
    named = unit_of(net.getName())
    for member in members:
        if generated[member]:
            neighbours[member].extend(other for other in members if other != member)
            if named is not None:
                net_votes[member].append(named)

label = list(unit)
candidates = {number for number, flag in enumerate(generated) if flag and (net_votes[number] or any(label[other] is not None for other in neighbours[number]))}
while candidates:
    assigned = []
    for number in sorted(candidates):
        votes = collections.Counter(net_votes[number])
        votes.update(label[other] for other in neighbours[number] if label[other] is not None)
        assigned.append((number, min(votes, key=lambda choice: (-votes[choice], choice))))
    for number, choice in assigned:
        label[number] = choice
    candidates = {other for number, _ in assigned for other in neighbours[number] if generated[other] and label[other] is None}
drawn = [label[number] if generated[number] or unit[number] is not None else None for number in range(len(cells))]

# pins
pins = []
for term in block.getBTerms():
    if term.getSigType() != "SIGNAL":
        continue
    for pin in term.getBPins():
        pins.extend(pin.getBoxes())
if not pins:
    sys.exit(f"floorplan image: no signal pins in {args.db}")

# layout
layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell(block.getName())
styles = []

def layer(color, frame=None, width=1, hollow=False):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, color, color if frame is None else frame, width, hollow))
    return index

def box(index, x0, y0, x1, y1):
    top.shapes(index).insert(kdb.Box(int(x0), int(y0), int(x1), int(y1)))

def text(index, string, x, y, centered=False):
    shape = kdb.Text(string, kdb.Trans(int(x), int(y)))
    if centered:
        shape.halign = kdb.HAlign.HAlignCenter
    shape.valign = kdb.VAlign.VAlignCenter
    top.shapes(index).insert(shape)

# the text keeps its size in pixels, so sizes are set per pixel of the picture
mark = 28 * dbu
margin = 12
pixel = (die.dx() + 2 * mark) / (args.width - 2 * margin)

# Cells are widened by half a pixel, so that the filler gaps between them do
# not wash out the colours of the units.
other_layer = layer(OTHER_COLOR)
unit_layers = [layer(color) for _, _, color in UNITS]
stage_layer = layer(STAGE_COLOR)
regions = collections.defaultdict(kdb.Region)
for inst, name, number in zip(cells, stage, drawn):
    bounds = inst.getBBox()
    target = stage_layer if name else other_layer if number is None else unit_layers[number]
    regions[target].insert(kdb.Box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax()))
for target, region in regions.items():
    top.shapes(target).insert(region.sized(int(pixel / 2), 0))

# transmit stages framed, since a stage is only a few pixels wide
stage_frame = layer(None, 0x700000, 2, True)
for name in STAGES:
    region = kdb.Region([kdb.Box(inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())
                         for inst, kind in zip(cells, stage) if kind == name])
    top.shapes(stage_frame).insert(region.bbox().enlarged(int(2 * pixel)))

# The view marks the origin of every text in its layer's colour, so a label
# layer takes the colour of what lies beneath it.
sram_layer = layer(SRAM_COLOR, DARK, 2)
sram_labels = layer(SRAM_COLOR)
for inst in sorted(srams, key=lambda inst: inst.getName()):
    bounds = inst.getBBox()
    box(sram_layer, bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())
    center = (bounds.xMin() + bounds.xMax()) / 2
    middle = (bounds.yMin() + bounds.yMax()) / 2
    wrapper, dot, rest = inst.getName().partition(".")
    if rest:
        text(sram_labels, wrapper + dot, center, middle + 6 * pixel, True)
        text(sram_labels, rest, center, middle - 6 * pixel, True)
    else:
        text(sram_labels, wrapper, center, middle, True)

# die and pin marks, each mark pointing out from the edge nearest its pin
die_layer = layer(None, 0x707070, 1, True)
box(die_layer, die.xMin(), die.yMin(), die.xMax(), die.yMax())
pin_layer = layer(DARK)
half = 1.0 * dbu
for pin in pins:
    x = (pin.xMin() + pin.xMax()) // 2
    y = (pin.yMin() + pin.yMax()) // 2
    edge = min((x - die.xMin(), "west"), (die.xMax() - x, "east"), (y - die.yMin(), "south"), (die.yMax() - y, "north"))[1]
    if edge == "west":
        box(pin_layer, die.xMin() - mark, y - half, die.xMin(), y + half)
    elif edge == "east":
        box(pin_layer, die.xMax(), y - half, die.xMax() + mark, y + half)
    elif edge == "south":
        box(pin_layer, x - half, die.yMin() - mark, x + half, die.yMin())
    else:
        box(pin_layer, x - half, die.yMax(), x + half, die.yMax() + mark)

# legend
legend_labels = layer(0xffffff)
entries = [(", ".join(instances) if len(instances) < 3 else name, unit_layers[number])
           for number, (name, instances, _) in enumerate(UNITS)]
entries.append(("u_transmit " + ", ".join(STAGES), stage_layer))
entries.append(("clock tree, buffers, top level", other_layer))
entries.append(("signal pins", pin_layer))
columns = 2
rows = (len(entries) + columns - 1) // columns
left = die.xMin() - mark
column_width = (die.dx() + 2 * mark) / columns
for number, (name, target) in enumerate(entries):
    column, row = number // rows, number % rows
    x = left + column * column_width
    y = die.yMin() - mark - (row + 1.5) * 16 * pixel
    box(target, x, y - 5 * pixel, x + 10 * pixel, y + 5 * pixel)
    text(legend_labels, name, x + 15 * pixel, y)

# rendering
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#202020")
view.set_config("default-font-size", "0")
view.show_layout(layout, False)
view.clear_layers()
for index, color, frame, width, hollow in styles:
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0"
    properties.dither_pattern = 1 if hollow else 0
    if color is not None:
        properties.fill_color = color
    properties.frame_color = frame
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

bounds = top.dbbox()
extent = kdb.DBox(bounds.left - margin * pixel / dbu, bounds.bottom - margin * pixel / dbu,
                  bounds.left + args.width * pixel / dbu - margin * pixel / dbu, bounds.top + margin * pixel / dbu)
height = int(round(extent.height() / extent.width() * args.width))
view.save_image_with_options(args.image, args.width, height, 0, 3, 0, extent, False)

# summary
counts = collections.Counter(number for number, name in zip(drawn, stage) if name is None)
print(f"{args.image}: {args.width} x {height} px, {len(cells)} cells, {len(srams)} SRAMs, {len(pins)} pin shapes")
for number, (name, _, color) in enumerate(UNITS):
    print(f"  {name:20s} #{color:06x} {counts[number]:7d} cells")
print(f"  {'transmit stages':20s} #{STAGE_COLOR:06x} {len(stage) - stage.count(None):7d} cells")
print(f"  {'no unit':20s} #{OTHER_COLOR:06x} {counts[None]:7d} cells")
