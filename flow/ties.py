import os

import odb
from openroad import Design, Tech

out = os.environ["OUT"]
reach = float(os.environ["TIE_REACH"])
fanout = int(os.environ["TIE_FANOUT"])
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/load.tcl")
design.readDb(f"{out}/3_1_global.odb")
block = design.getBlock()

def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

# Global placement starts from one tie cell a load. Loads of one kind share
# a tie cell, at most TIE_FANOUT of them (the kit's default fanout limit),
# taken in turn along bands TIE_REACH high and no further apart than
# TIE_REACH from the first load of their group.
loads = {}
ties = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master not in ("sg13g2_tiehi", "sg13g2_tielo"):
        continue
    output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
    net = output.getNet()
    if net is None or net.getBTerms():
        continue
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(sinks) != 1:
        raise SystemExit(f"{inst.getName()} drives {len(sinks)} loads, not one")
    x, y = centre(sinks[0].getBBox())
    loads.setdefault(master, []).append((x, y, sinks[0], inst))

band = design.micronToDBU(reach)
before = sum(len(group) for group in loads.values())
after = 0
for master, members in sorted(loads.items()):
    members.sort(key=lambda load: (load[1] // band, load[0] if (load[1] // band) % 2 == 0 else -load[0]))
    groups = []
    for load in members:
        if groups and len(groups[-1]) < fanout \
                and abs(load[0] - groups[-1][0][0]) + abs(load[1] - groups[-1][0][1]) <= band:
            groups[-1].append(load)
        else:
            groups.append([load])
    for group in groups:
        keeper = group[0][3]
        shared = [iterm for iterm in keeper.getITerms() if iterm.isOutputSignal()][0].getNet()
        for x, y, sink, tie in group[1:]:
            old = sink.getNet()
            sink.connect(shared)
            odb.dbInst_destroy(tie)
            odb.dbNet_destroy(old)

        # the kept cell moves to the middle of its loads; legalization follows
        x = sum(load[0] for load in group) // len(group)
        y = sum(load[1] for load in group) // len(group)
        size = keeper.getMaster()
        keeper.setLocation(x - size.getWidth() // 2, y - size.getHeight() // 2)
        after += 1

print(f"tie cells: {before} before sharing, {after} after")
design.writeDb(f"{out}/3_2_ties.odb")
