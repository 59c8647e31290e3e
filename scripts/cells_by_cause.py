"""Cells of a database by the step that made them, and flip-flops by unit.
Fillers and decaps are left out; the SRAMs count as cells. With --fanout N,
on a database before buffering, the nets over N loads and the fewest
buffers of N loads each that would bring them within it. Usage:
    openroad -python -exit scripts/cells_by_cause.py FILE.odb [--fanout N]
"""

import collections
import re
import sys

import odb

database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None or database.getChip() is None:
    raise SystemExit(f"cannot read a block from {sys.argv[1]}")
block = database.getChip().getBlock()

# instance name prefixes of the flow's steps, in the order of the flow
STEPS = (
    ("global placement: fanout and slew buffers", r"place\d+$"),
    ("port buffers", r"(input|output)\d+$"),
    ("design repair: wire length, fanout, slew", r"(wire|max_length|fanout|split)\d+$"),
    ("setup repair", r"(rebuffer|clone|gate_clone)\d+"),
    ("clock tree: buffers", r"(clkbuf|delaybuf|clknet)_"),
    ("clock tree: dummy loads", r"clkload\d+$"),
    ("SRAM clock delay cells", r"sram_clock_"),
    ("SRAM output buffers", r"sram_output_buffer\d+$"),
    ("hold repair", r"hold\d+$"),
    ("antenna diodes", r"ANTENNA_"),
)

def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"

steps = collections.Counter()
area = collections.Counter()
flops = collections.Counter()
unknown = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getName()
    if kind.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    name = inst.getName()
    size = master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2
    if master.isBlock():
        step = "SRAMs"
    elif kind in ("sg13g2_tiehi", "sg13g2_tielo"):
        step = "tie cells"
    else:
        step = next((label for label, pattern in STEPS if re.match(pattern, name)), None)
    if step is None:
        step = "synthesized"
        if master.findMTerm("CLK") is not None and master.findMTerm("RESET_B") is not None:
            step = "synthesized: flip-flops"
            flops[unit_of(name)] += 1
        else:
            step = "synthesized: logic"
        if re.match(r"[a-z]+\d+$", name):
            unknown[re.sub(r"\d+$", "", name)] += 1
    steps[step] += 1
    area[step] += size

if unknown:
    raise SystemExit(f"names of no known step: {dict(unknown)}")

total = sum(steps.values())
print(f"{'step':45s} {'cells':>8s} {'area um2':>12s}")
for step, count in sorted(steps.items(), key=lambda item: -item[1]):
    print(f"{step:45s} {count:8d} {area[step]:12.0f}")
print(f"{'total':45s} {total:8d} {sum(area.values()):12.0f}")
print()
print(f"{'unit':22s} {'flip-flops':>10s}")
for unit, count in sorted(flops.items(), key=lambda item: -item[1]):
    print(f"{unit:22s} {count:10d}")

if "--fanout" in sys.argv:
    limit = int(sys.argv[sys.argv.index("--fanout") + 1])
    nets = collections.Counter()
    need = collections.Counter()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        loads = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
        loads += sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        if loads <= limit:
            continue
        if net.getName() in ("clk_eq", "clk_tx", "clk_ring") or any(
                iterm.getMTerm().getName() in ("CLK", "A_CLK") for iterm in net.getITerms() if iterm.isInputSignal()):
            group = "clock nets"
        elif net.getName() == "scan_en":
            group = "scan_en"
        else:
            group = "other nets"
        nets[group] += 1
        need[group] += -(-(loads - limit) // (limit - 1))
    print()
    print(f"{'nets over ' + str(limit) + ' loads':22s} {'nets':>8s} {'buffers':>8s}")
    for group in ("other nets", "scan_en", "clock nets"):
        print(f"{group:22s} {nets[group]:8d} {need[group]:8d}")
