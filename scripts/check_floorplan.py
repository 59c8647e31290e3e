import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Hold the placed design and the flow settings to the floorplan and scan targets.")
parser.add_argument("--settings", default="flow/config.mk")
parser.add_argument("--floorplan", default="build/flow/2_2_floorplan.odb")
parser.add_argument("--placed", default="build/flow/3_4_placed.odb")
args = parser.parse_args()

misses = []

def check(condition, message):
    print(("ok    " if condition else "MISS  ") + message)
    if not condition:
        misses.append(message)

# settings
settings = {}
for line in open(args.settings):
    match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
    if match:
        value = re.sub(r"\$\((\w+)\)", lambda name: settings.get(name.group(1), os.environ.get(name.group(1), "")), match.group(2))
        settings[match.group(1)] = value

planned = {
    "MAX_ROUTING_LAYER": "Metal5",
    "SUPPLY_PIN_LAYER": "TopMetal1",
    "CORE_UTILIZATION": "52",
    "ASPECT_RATIO": "1.6",
    "NORTH_ROW": "u_buffer0 u_buffer1 u_buffer2 u_buffer3",
    "SOUTH_ROW": "u_inverse u_combined u_soft0 u_soft1",
    "SCAN_CHAINS": "clk_eq:0-7 clk_tx:8 clk_ring:9",
}
for key, value in planned.items():
    check(settings.get(key) == value, f"setting {key} is {value} (found {settings.get(key)})")
for key in ("UTILIZATION_TOLERANCE", "MACRO_HALO", "TX_STAGE_REACH"):
    check(key in settings, f"setting {key} is given")
if misses:
    sys.exit(f"{len(misses)} misses in the settings")
tolerance = float(settings["UTILIZATION_TOLERANCE"])
halo = float(settings["MACRO_HALO"])
reach = float(settings["TX_STAGE_REACH"])

def load(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design, design.getBlock()

def area(rect):
    return rect.dx() * rect.dy()

# utilization at the floorplan, scan flops included
tech, design, block = load(args.floorplan)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
used = sum(inst.getMaster().getArea() for inst in block.getInsts())
utilization = 100 * used / area(core)
check(abs(utilization - 52) <= tolerance, f"floorplan utilization {utilization:.2f}% is 52 +- {tolerance}%")
aspect = core.dx() / core.dy()
check(abs(aspect - 1.6) <= 0.02, f"core aspect {aspect:.3f} is 1.6:1 east-west")
scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf"))
plain_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith(("sg13g2_df", "sg13g2_dl")))
check(scan_flops > 0 and plain_flops == 0, f"floorplan holds {scan_flops} scan flops and {plain_flops} other storage cells")

# placed design
tech, design, block = load(args.placed)
die = block.getDieArea()
core = block.getCoreArea()
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        wrapper = re.split(r"(?<!\\)\.", inst.getName())[-2]
        macros[wrapper] = inst
check(len(macros) == 8, f"8 SRAMs placed (found {len(macros)})")

# macro rows
row_height = 3.78 * dbu
for setting, orient, edge in (("NORTH_ROW", "R0", "north"), ("SOUTH_ROW", "MX", "south")):
    names = settings[setting].split()
    row = [macros.get(name) for name in names]
    if None in row:
        check(False, f"{setting} names SRAMs that exist")
        continue
    for name, inst in zip(names, row):
        check(inst.getOrient() == orient, f"{name} is {orient} (found {inst.getOrient()})")
        box = inst.getBBox()
        gap = core.yMax() - box.yMax() if edge == "north" else box.yMin() - core.yMin()
        check(0 <= gap < row_height, f"{name} sits on the {edge} edge of the core ({gap / dbu:.2f} um off)")
    xs = [inst.getBBox().xMin() for inst in row]
    check(xs == sorted(xs), f"{setting} runs west to east in the order {' '.join(names)}")
    gap_west = row[1].getBBox().xMax()
    gap_east = row[2].getBBox().xMin()

# keep-outs: no row and no cell within the halo of an SRAM
keepouts = []
for inst in macros.values():
    box = inst.getBBox()
    margin = int(halo * dbu) - 1
    keepouts.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))

def overlaps(box, region):
    return box.xMin() < region[2] and region[0] < box.xMax() and box.yMin() < region[3] and region[1] < box.yMax()

rows_in = [row.getName() for row in block.getRows() for region in keepouts if overlaps(row.getBBox(), region)]
check(not rows_in, f"no row within {halo} um of an SRAM ({len(rows_in)} found)")
cells_in = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock()
            for region in keepouts if overlaps(inst.getBBox(), region)]
check(not cells_in, f"no cell within {halo} um of an SRAM ({len(cells_in)} found{': ' + cells_in[0] if cells_in else ''})")

# pin sides
def side(name):
    if re.match(r"(sample_|clk_eq$|rst_eq_n$)", name):
        return "north"
    if re.match(r"(tx_in_data|clk_tx$|rst_tx_n$)", name):
        return "west"
    if name.startswith("tx_out_data"):
        return "east"
    if re.match(r"(soft_|ring_|scan_|test_mode$|clk_ring$|rst_ring_n$)", name):
        return "south"
    return None

supply_layers = set()
signal_misses = []
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if bterm.getSigType() in ("POWER", "GROUND"):
        supply_layers |= {box.getTechLayer().getName() for box in boxes}
        continue
    if not boxes:
        signal_misses.append(f"{name} unplaced")
        continue
    box = boxes[0]
    layer = box.getTechLayer().getName()
    if layer not in ("Metal2", "Metal3", "Metal4", "Metal5"):
        signal_misses.append(f"{name} on {layer}")
    found = ("north" if box.yMax() == die.yMax() else "south" if box.yMin() == die.yMin()
             else "west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax() else "inside")
    if found != side(name):
        signal_misses.append(f"{name} on the {found} edge, planned {side(name)}")
    elif found in ("north", "south") and not gap_west < box.xMin() < gap_east:
        signal_misses.append(f"{name} outside the pin gap between the SRAMs")
    elif found in ("west", "east") and abs((box.yMin() + box.yMax()) / 2 - (die.yMin() + die.yMax()) / 2) > 0.2 * die.dy():
        signal_misses.append(f"{name} away from mid-height")
check(not signal_misses, f"342 signal pins on their planned edges and Metal2 to Metal5 ({'; '.join(signal_misses[:5])})")
check(len(block.getBTerms()) >= 342, f"the block has its 342 signal ports")
check(supply_layers == {"TopMetal1"}, f"supply pins on TopMetal1 only (found {' '.join(sorted(supply_layers))})")

# nothing above Metal5 but supply, and nothing on TopMetal2
top_wires = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal2":
                    top_wires.add(net.getName())
        continue
    wire = net.getWire()
    if wire is not None:
        shapes = odb.dbWireShapeItr()
        shapes.begin(wire)
        shape = odb.dbShape()
        while shapes.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and layer.getName() in ("TopMetal1", "TopMetal2"):
                top_wires.add(net.getName())
check(not top_wires, f"no signal on TopMetal1 or TopMetal2 and no supply on TopMetal2 ({' '.join(sorted(top_wires)[:5])})")

# transmit stages beside their pins
def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

for stage, prefix in (("stage_west", "tx_in_data"), ("stage_east", "tx_out_data")):
    pins = [centre(pin.getBoxes()[0]) for bterm in block.getBTerms() if bterm.getName().startswith(prefix)
            for pin in bterm.getBPins()]
    members = [inst for inst in block.getInsts() if re.search(rf"u_transmit\.{stage}\b", inst.getName())]
    far = [inst.getName() for inst in members
           if min(((centre(inst.getBBox())[0] - x) ** 2 + (centre(inst.getBBox())[1] - y) ** 2) ** 0.5 for x, y in pins) > reach * dbu]
    check(len(members) == 72 and not far, f"{len(members)} {stage} registers within {reach} um of the {prefix} pins ({len(far)} beyond)")

# scan chains
def pin(inst, name):
    return inst.findITerm(name)

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None

def passes(inst):
    master = inst.getMaster()
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return not master.isSequential() and len(inputs) == 1 and len(outputs) == 1

def clock_root(net):
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if pin(inst, "GCLK") is not None:
            net = pin(inst, "CLK").getNet()
        elif passes(inst):
            net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
        else:
            return None
    return None

def scan_loads(net):
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        found += [("port", bterm.getName()) for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                found.append(("flop", inst))
            elif passes(inst):
                pending.append([other for other in inst.getITerms() if other.isOutputSignal()][0].getNet())
    return found

flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None]
domain = {inst.getName(): clock_root(pin(inst, "CLK").getNet()) for inst in flops}

def first_stage(inst):
    source = driver(pin(inst, "D").getNet())
    while source is not None and passes(source.getInst()):
        source = driver([iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal()][0].getNet())
    if source is None:
        return False
    other = source.getInst()
    if other.getMaster().findMTerm("SCD") is not None:
        return domain[other.getName()] != domain[inst.getName()]
    if other.getMaster().getName() in ("sg13g2_tiehi", "sg13g2_tielo"):
        loads = [load for kind, load in scan_loads(pin(inst, "Q").getNet()) if kind == "flop"]
        functional = [iterm for iterm in pin(inst, "Q").getNet().getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() == "D"]
        return len(functional) == 1
    return False

planned_clock = {}
for entry in settings["SCAN_CHAINS"].split():
    clock, numbers = entry.split(":")
    first, _, last = numbers.partition("-")
    for index in range(int(first), int(last or first) + 1):
        planned_clock[index] = clock

visited = set()
lengths = {}
for index, clock in sorted(planned_clock.items()):
    bterm = block.findBTerm(f"scan_in[{index}]")
    net = bterm.getNet() if bterm else None
    chain = []
    problem = None
    while net is not None and problem is None:
        loads = scan_loads(net)
        if len(loads) != 1:
            problem = f"{len(loads)} scan loads after {chain[-1].getName() if chain else 'scan_in'}"
            break
        kind, load = loads[0]
        if kind == "port":
            if load != f"scan_out[{index}]":
                problem = f"ends at {load}"
            break
        if load.getName() in visited:
            problem = f"meets {load.getName()} twice"
            break
        visited.add(load.getName())
        chain.append(load)
        net = pin(load, "Q").getNet()
    else:
        problem = problem or "breaks off"
    lengths[index] = len(chain)
    wrong = [inst.getName() for inst in chain if domain[inst.getName()] != clock]
    check(problem is None and chain and not wrong,
          f"chain {index}: scan_in[{index}] to scan_out[{index}] through {len(chain)} flops on {clock}"
          + (f" ({problem})" if problem else "") + (f" ({len(wrong)} on other clocks)" if wrong else ""))
    if chain:
        check(not first_stage(chain[-1]), f"chain {index} does not end on a synchronizer's first stage")

balanced = [lengths[index] for index, clock in planned_clock.items() if clock == "clk_eq"]
check(max(balanced) - min(balanced) <= 1, f"clk_eq chains balanced ({min(balanced)} to {max(balanced)} flops)")
check(len(visited) == len(flops), f"every one of {len(flops)} flops on a chain ({len(flops) - len(visited)} left out)")

if misses:
    print(f"{len(misses)} misses")
    sys.exit(1)
print("floorplan and scan targets met")
