import os

import odb
from openroad import Design, Tech

out = os.environ["OUT"]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/load.tcl")
for lef in (os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["SRAM_LEF"]):
    design.evalTclString(f"read_lef {lef}")
design.evalTclString(f"read_verilog {out}/1_synth.v")
design.evalTclString(f"link_design {os.environ['DESIGN']}")
block = design.getBlock()
db = design.getDb()

# ABC's buffers go, so that repair sizes the nets from placement
design.evalTclString("remove_buffers")

# scan flops, before the grid
replacement = {}
for pair in os.environ["SCAN_REPLACE"].split():
    plain, scan = pair.split(":")
    replacement[plain] = db.findMaster(scan)
scan_enable = block.findNet("scan_en")
flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in replacement]
for inst in flops:
    name = inst.getName()
    master = replacement[inst.getMaster().getName()]
    nets = {}
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
            nets[iterm.getMTerm().getName()] = iterm.getNet()
    odb.dbInst_destroy(inst)
    swapped = odb.dbInst_create(block, master, name)
    for pin, net in nets.items():
        swapped.findITerm(pin).connect(net)
    swapped.findITerm("SCE").connect(scan_enable)

plain = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().getName().startswith(("sg13g2_df", "sg13g2_dl"))]
if plain:
    raise SystemExit(f"storage cells without a scan twin: {' '.join(plain[:10])}")
print(f"scan flops: {len(flops)}")

design.evalTclString("report_design_area")
design.writeDb(f"{out}/2_1_netlist.odb")
