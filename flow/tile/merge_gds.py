# GDS of a routed design from its DEF, with the kit's cell layouts placed as instances
# klayout -zz -r merge_gds.py -rd tech=LYT -rd lefs="..." -rd cells="..." -rd def=DEF -rd out=GDS
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF paths are given whole, because the technology's own paths count from the DEF's folder and a
# DEF read from elsewhere would lose its vias with only a warning.
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = cells.split()
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Every placed cell must have come from the cell GDS
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)[:20]))

layout.write(out)
print("wrote %s: top %s, %d cells" % (out, top.name, layout.cells()))
