import os

import odb
from openroad import Design, Tech

out = os.environ["OUT"]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/load.tcl")
design.readDb(f"{out}/3_2_ties.odb")
block = design.getBlock()

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None

def pin(inst, name):
    return inst.findITerm(name)

def clock_root(net):
    while net is not None:
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if pin(inst, "GCLK") is not None:
            net = pin(inst, "CLK").getNet()
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            return None
    return None

def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

# flops by clock domain
flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None]
domain = {}
for inst in flops:
    root = clock_root(pin(inst, "CLK").getNet())
    if root is None:
        raise SystemExit(f"no clock port found for {inst.getName()}")
    domain[inst.getName()] = root

# A synchronizer's first stage takes a foreign flop's output, or a constant
# in a reset synchronizer, and must not end a chain: its output would reach
# scan_out with no scan mux in between.
def first_stage(inst):
    source = driver(pin(inst, "D").getNet())
    if source is None:
        return False
    other = source.getInst()
    if other.getMaster().findMTerm("SCD") is not None:
        return domain[other.getName()] != domain[inst.getName()]
    if other.getMaster().getName() in ("sg13g2_tiehi", "sg13g2_tielo"):
        loads = [iterm for iterm in pin(inst, "Q").getNet().getITerms() if iterm.isInputSignal()]
        return len(loads) == 1 and loads[0].getMTerm().getName() == "D"
    return False

# Every chain starts and ends at the south edge: it runs north through the
# west half of its strip and back south through the east half, in bands.
def order(group, band):
    group = sorted(group, key=lambda inst: centre(inst)[0])
    west, east = group[:len(group) // 2], group[len(group) // 2:]
    def serpentine(cells):
        keyed = []
        for inst in cells:
            x, y = centre(inst)
            row = int(y // band)
            keyed.append(((row, x if row % 2 == 0 else -x), inst))
        return [inst for key, inst in sorted(keyed, key=lambda item: item[0])]
    return serpentine(west) + list(reversed(serpentine(east)))

band = design.micronToDBU(20)
chains = {}
for entry in os.environ["SCAN_CHAINS"].split():
    clock, numbers = entry.split(":")
    first, _, last = numbers.partition("-")
    indices = list(range(int(first), int(last or first) + 1))
    members = sorted((inst for inst in flops if domain[inst.getName()] == clock), key=lambda inst: centre(inst)[0])
    if not members:
        raise SystemExit(f"no flops on {clock}")
    size, extra = divmod(len(members), len(indices))
    start = 0
    for position, index in enumerate(indices):
        count = size + (1 if position < extra else 0)
        chain = order(members[start:start + count], band)
        start += count
        ending = [inst for inst in chain if not first_stage(inst)]
        if not ending:
            raise SystemExit(f"chain {index} holds only synchronizer first stages")
        if ending[-1] is not chain[-1]:
            chain.remove(ending[-1])
            chain.append(ending[-1])
        chains[index] = (clock, chain)
unassigned = len(flops) - sum(len(chain) for clock, chain in chains.values())
if unassigned:
    raise SystemExit(f"{unassigned} flops on clocks without a chain")

# stitch
for index, (clock, chain) in sorted(chains.items()):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    previous = scan_in.getNet()
    if previous is None:
        previous = odb.dbNet_create(block, f"scan_in[{index}]")
        scan_in.connect(previous)
    for inst in chain:
        pin(inst, "SCD").connect(previous)
        output = pin(inst, "Q")
        if output.getNet() is None:
            output.connect(odb.dbNet_create(block, f"{inst.getName()}_scan"))
        previous = output.getNet()

    # the tie cell that held scan_out low goes once nothing else uses it
    scan_out = block.findBTerm(f"scan_out[{index}]")
    tied = scan_out.getNet()
    scan_out.connect(previous)
    if tied is not None and not tied.getBTerms() and not any(iterm.isInputSignal() for iterm in tied.getITerms()):
        for iterm in list(tied.getITerms()):
            odb.dbInst_destroy(iterm.getInst())
        odb.dbNet_destroy(tied)
    print(f"chain {index} on {clock}: {len(chain)} flops")

with open(f"{out}/scan_chains.txt", "w") as listing:
    for index, (clock, chain) in sorted(chains.items()):
        listing.write(f"chain {index} {clock} {len(chain)}\n")
        for inst in chain:
            listing.write(f"  {inst.getName()}\n")

design.writeDb(f"{out}/3_2_stitched.odb")
