# GDS of the routed top from its DEF, with the kit's cell layouts and each hardened block's GDS
# placed as instances
# klayout -zz -r merge_gds.py -rd tech=LYT -rd lefs="..." -rd cells="..." -rd blocks="..." \
#   -rd allow_empty=REGEX -rd def=DEF -rd out=GDS
import re

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF paths are given whole, because the technology's own paths count from the DEF's folder and a
# DEF read from elsewhere would lose its vias with only a warning. No cell takes its LEF geometry:
# the memories' obstructions would stand in the GDS as metal.
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = cells.split()
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Hardened blocks
# A block's GDS fills its empty cell. The kit cells inside it are already in the layout and are
# kept, so that each stays one cell with the kit's own drawing.
for path in blocks.split():
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(path, block_options)

# Every placed cell must have a layout, but for the memories that the kit draws none of
allowed = re.compile(allow_empty)
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)[:20]))

layout.write(out)
names = sorted(cell.name for cell in layout.each_cell())
renamed = [name for name in names if "$" in name]
print("wrote %s: top %s, %d cells, %d renamed" % (out, top.name, layout.cells(), len(renamed)))
for name in renamed[:10]:
    print("renamed: " + name)
