import math
import os
import re
import statistics

import odb
from openroad import Design, Tech, Timing

out = os.environ["OUT"]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/load.tcl")
design.readDb(f"{out}/4_1_cts.odb")
design.evalTclString("set ::clock_tree_built 1")
design.evalTclString("read_sdc constraints/flow.sdc")
design.evalTclString(f"source {os.environ['RC_SETTINGS']}")
block = design.getBlock()
db = design.getDb()
timing = Timing(design)

def um(value):
    return design.micronToDBU(value)

def is_register(inst):
    return re.match(r"sg13g2_s?df", inst.getMaster().getName()) is not None

def driver(net):
    return next((i for i in net.getITerms() if i.isOutputSignal()), None)

def distance(a, b):
    ax, ay = a.getInst().getLocation()
    bx, by = b.getInst().getLocation()
    return (abs(ax - bx) + abs(ay - by)) / 1000

# Every clock net, labelled with the port or clock gate that it hangs
# from. Leaf nets drive registers only.
def clock_nets(port):
    labelled = {}
    stack = [(block.findBTerm(port).getNet(), port)]
    while stack:
        net, group = stack.pop()
        if net.getName() in labelled:
            continue
        labelled[net.getName()] = (net, group)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or is_register(inst) or inst.getMaster().isBlock():
                continue
            below = inst.getName() if "lgcp" in inst.getMaster().getName() else group
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    stack.append((output.getNet(), below))
    return labelled.values()

# The tree builder sometimes clusters a register with others far away
# (a west transmit register on an east leaf), or hangs it on a trunk net
# among buffers. Such a register moves to the nearest leaf of its own
# branch that has a load to spare.
reach = float(os.environ["CLOCK_LEAF_REACH"])
max_loads = int(os.environ["CTS_CLUSTER_SIZE"])
for port in ("clk_eq", "clk_tx", "clk_ring"):
    leaves = []
    nets = []
    for net, group in clock_nets(port):
        loads = [i for i in net.getITerms() if i.isInputSignal()]
        source = driver(net)
        if source is None or not loads:
            continue
        nets.append((net, group, source))
        if all(is_register(i.getInst()) for i in loads):
            leaves.append((net, group, source))
    moved = 0
    for net, group, source in nets:
        for sink in [i for i in net.getITerms() if i.isInputSignal() and is_register(i.getInst())]:
            if distance(sink, source) <= reach:
                continue
            options = [(distance(sink, other_source), other)
                       for other, other_group, other_source in leaves
                       if other_group == group and other is not net
                       and sum(1 for i in other.getITerms() if i.isInputSignal()) < max_loads]
            if not options:
                raise SystemExit(f"{sink.getInst().getName()} is {distance(sink, source):.0f} um from its leaf and no other leaf is free")
            gap, target = min(options, key=lambda option: option[0])
            if gap >= distance(sink, source):
                continue
            sink.disconnect()
            sink.connect(target)
            moved += 1
            print(f"{sink.getInst().getName()}: {net.getName()} to {target.getName()}, {gap:.0f} um from its driver")
    print(f"{port}: {len(leaves)} leaf nets, {moved} registers moved to a nearer leaf")

def master(name):
    found = db.findMaster(name)
    if found is None:
        raise SystemExit(f"no cell {name}")
    return found

def signal_pin(inst, io_type):
    return next(inst.findITerm(m.getName()) for m in inst.getMaster().getMTerms()
                if m.getSigType() == "SIGNAL" and m.getIoType() == io_type)

def add_buffer(name, cell, x, y, input_net, output_net):
    inst = odb.dbInst_create(block, master(cell), name)
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus("PLACED")
    signal_pin(inst, "INPUT").connect(input_net)
    signal_pin(inst, "OUTPUT").connect(output_net)
    return inst

def new_net(name):
    net = odb.dbNet_create(block, name)
    net.setSigType("CLOCK")
    return net

# The tree builder leaves some first-level nets of small gated trees with
# up to 16 loads, over the Liberty fanout limit of 8. Their loads are
# split by position between new buffers on the same driver.
def split_net(net, limit):
    loads = sorted((i for i in net.getITerms() if i.isInputSignal()),
                   key=lambda i: (i.getInst().getLocation()[0], i.getInst().getLocation()[1]))
    groups = [loads[start:start + limit] for start in range(0, len(loads), limit)]
    for index, group in enumerate(groups):
        x = statistics.mean(i.getInst().getLocation()[0] for i in group) / 1000
        y = statistics.mean(i.getInst().getLocation()[1] for i in group) / 1000
        below = new_net(f"{net.getName()}_split{index}")
        for load in group:
            load.disconnect()
            load.connect(below)
        add_buffer(f"{net.getName()}_split{index}_buffer", os.environ["CLOCK_SPLIT_BUFFER"], x, y, net, below)
    return len(groups)

for port in ("clk_eq", "clk_tx", "clk_ring"):
    for net, group in list(clock_nets(port)):
        loads = sum(1 for i in net.getITerms() if i.isInputSignal())
        if loads > max_loads:
            print(f"{net.getName()}: {loads} loads split over {split_net(net, max_loads)} buffers")

# SRAM branch: a root buffer at the clock pin, one buffer a row and one
# beside each SRAM clock pin, so that no net carries more than 4 loads
srams = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == os.environ["SRAM"]:
        srams[re.split(r"(?<!\\)\.", inst.getName())[-2]] = inst
        if inst.findITerm("A_CLK").getNet() is not None:
            raise SystemExit(f"{inst.getName()} A_CLK is still connected")
rows = {"north": os.environ["NORTH_ROW"].split(), "south": os.environ["SOUTH_ROW"].split()}
if sorted(srams) != sorted(rows["north"] + rows["south"]):
    raise SystemExit(f"SRAMs found: {' '.join(sorted(srams))}")

root_net = block.findBTerm("clk_eq").getNet()
root_x = block.findBTerm("clk_eq").getBBox().xCenter() / 1000
root_y = block.getCoreArea().yMax() / 1000 - 20
trunk = new_net("sram_clock_trunk")
add_buffer("sram_clock_root", os.environ["SRAM_CLOCK_ROOT"], root_x, root_y, root_net, trunk)

leaf_buffers = {}
offset = float(os.environ["SRAM_CLOCK_OFFSET"])
for row, names in rows.items():
    points = [srams[name].findITerm("A_CLK").getBBox() for name in names]
    row_y = points[0].yCenter() / 1000 + (-offset if row == "north" else offset)
    row_net = new_net(f"sram_clock_{row}")
    source = trunk
    if row == "south":
        source = new_net("sram_clock_spine")
        add_buffer("sram_clock_middle", os.environ["SRAM_CLOCK_ROOT"], root_x, (root_y + row_y) / 2, trunk, source)
    add_buffer(f"sram_clock_{row}_row", os.environ["SRAM_CLOCK_ROOT"], root_x, row_y, source, row_net)
    for name, point in zip(names, points):
        leaf_net = new_net(f"sram_clock_{name}")
        leaf_buffers[name] = add_buffer(f"sram_clock_{name}_leaf", os.environ["SRAM_CLOCK_LEAF"],
                                        point.xCenter() / 1000, row_y, row_net, leaf_net)
        srams[name].findITerm("A_CLK").connect(leaf_net)

def arrival(iterm):
    return timing.getPinArrival(iterm, Timing.Rise, Timing.Max) * 1e9

register_pins = [iterm for net, group in clock_nets("clk_eq") for iterm in net.getITerms()
                 if iterm.isInputSignal() and is_register(iterm.getInst())]

# Delay cells go after each leaf buffer until its SRAM clock pin leads
# the mean register arrival by the set amount. Each round adds the
# largest cell that fits the remaining gap, or takes back the last one,
# and measures again after legalization.
lead = float(os.environ["SRAM_CLOCK_LEAD"])
tolerance = float(os.environ["SRAM_CLOCK_TOLERANCE"])
delay_cells = []
for entry in os.environ["SRAM_CLOCK_DELAYS"].split():
    cell, nominal = entry.split(":")
    delay_cells.append((float(nominal), cell))
delay_cells.sort(reverse=True)
chains = {name: [] for name in srams}

# The delay cells sit between the leaf buffer and the SRAM pin, so each
# is driven by a short net with a sharp edge and its delay holds after
# routing.
def add_delay(name, cell):
    pin = srams[name].findITerm("A_CLK")
    upstream = pin.getNet()
    box = pin.getBBox()
    index = len(chains[name])
    between = new_net(f"sram_clock_{name}_delayed{index}")
    pin.disconnect()
    pin.connect(between)
    y = box.yCenter() / 1000 + (-offset if name in rows["north"] else offset)
    chains[name].append(add_buffer(f"sram_clock_{name}_delay{index}", cell, box.xCenter() / 1000, y, upstream, between))

def remove_delay(name):
    cell = chains[name].pop()
    upstream = signal_pin(cell, "INPUT").getNet()
    between = signal_pin(cell, "OUTPUT").getNet()
    pin = srams[name].findITerm("A_CLK")
    pin.disconnect()
    pin.connect(upstream)
    odb.dbInst_destroy(cell)
    odb.dbNet_destroy(between)

# A cell taken back is not tried again at once on the same pin, so that a
# pin whose gap lies just past one cell's delay does not swing between the
# two states.
taken_back = {name: None for name in srams}
rounds = 16
for round_number in range(rounds):
    design.evalTclString("detailed_placement")
    design.evalTclString("estimate_parasitics -placement")
    mean = statistics.mean(arrival(pin) for pin in register_pins)
    print(f"round {round_number}: mean clk_eq arrival at {len(register_pins)} register clock pins {mean:.3f} ns")
    settled = True
    for name, leaf in leaf_buffers.items():
        gap = mean - arrival(srams[name].findITerm("A_CLK")) - lead
        print(f"  {name}: {gap + lead:.3f} ns ahead, delay cells {' '.join(c.getMaster().getName() for c in chains[name]) or 'none'}")
        if abs(gap) <= tolerance:
            continue
        settled = False
        if gap < 0:
            if not chains[name]:
                raise SystemExit(f"{name}: the branch alone is later than the lead")
            taken_back[name] = chains[name][-1].getMaster().getName()
            remove_delay(name)
            continue
        fitting = [cell for nominal, cell in delay_cells if nominal <= gap + tolerance and cell != taken_back[name]]
        add_delay(name, fitting[0] if fitting else delay_cells[-1][1])
    if settled:
        break
else:
    raise SystemExit(f"SRAM clock pins not within {tolerance} ns of a {lead} ns lead after {rounds} rounds")

design.evalTclString("check_placement -verbose")
design.evalTclString("global_connect")
design.writeDb(f"{out}/4_2_clock_branches.odb")
