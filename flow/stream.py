import os
import re
import sys

import klayout.db as kdb

out = os.environ["OUT"]
design = os.environ["DESIGN"]
kit = os.environ["KIT_DIR"]

# LEF and map paths are given in full, because the technology file would
# look for them beside the DEF
tech = kdb.Technology()
tech.load(f"{kit}/sg13g2.lyt")
options = tech.load_layout_options
options.lefdef_config.map_file = f"{kit}/sg13g2.map"
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["SRAM_LEF"]]
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(f"{out}/6_final.def", options)
top = layout.cell(design)

# cells come from the kit's GDS, so the abstracts read from LEF are emptied
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

final = kdb.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# the SRAM bit-cell kit has a few placeholder cells that are empty by design
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(1)

final.write(f"{out}/6_final.gds")
print(f"{out}/6_final.gds: {final.cells()} cells")
