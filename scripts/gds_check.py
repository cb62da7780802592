# The top's GDS holds every tile instance with the tile's own GDS inside, and nothing else is empty
# klayout -zz -r gds_check.py -rd top=GDS -rd block=GDS -rd block_cell=NAME -rd instances=N -rd allow_empty=REGEX
import re
import sys

import pya

failures = []


def verdict(ok, text):
    print(("ok   " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


def layers(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


top_layout = pya.Layout()
top_layout.read(globals()["top"])
block_layout = pya.Layout()
block_layout.read(block)
top_cell = top_layout.top_cell()
block_top = block_layout.top_cell()
print("top GDS: %s, top cell %s, %d cells" % (globals()["top"], top_cell.name, top_layout.cells()))
print("block GDS: %s, top cell %s, %d cells" % (block, block_top.name, block_layout.cells()))
verdict(block_top.name == block_cell, "the block's GDS has %s as its top cell (%s)" % (block_cell, block_top.name))

# Instances of the block
placed = top_layout.cell(block_cell)
verdict(placed is not None, "the top's GDS has a cell %s" % block_cell)
if placed is None:
    sys.exit(1)
count = sum(1 for instance in top_cell.each_inst() if instance.cell_index == placed.cell_index())
verdict(count == int(instances), "%d instances of %s in %s, %s expected" % (count, block_cell, top_cell.name, instances))
verdict(not placed.is_empty(), "%s in the top's GDS has a layout" % block_cell)

# Block content, layer by layer
# Both sides are flattened and merged, so that a cell renamed or split on the merge still compares equal.
top_layers = layers(top_layout)
block_layers = layers(block_layout)
differing = []
compared = 0
for key in sorted(set(top_layers) | set(block_layers)):
    mine = pya.Region(placed.begin_shapes_rec(top_layers[key])) if key in top_layers else pya.Region()
    theirs = pya.Region(block_top.begin_shapes_rec(block_layers[key])) if key in block_layers else pya.Region()
    if mine.is_empty() and theirs.is_empty():
        continue
    compared += 1
    mine.merge()
    theirs.merge()
    difference = mine ^ theirs
    if not difference.is_empty():
        differing.append("%d/%d: %d polygons differ" % (key[0], key[1], difference.count()))
verdict(compared > 0 and not differing,
        "%s in the top's GDS equals the block's GDS on %d layers %s" % (block_cell, compared, "; ".join(differing[:5])))
verdict(placed.bbox() == block_top.bbox(), "bounding box %s in the top, %s in the block" % (placed.dbbox(), block_top.dbbox()))

# Empty cells
allowed = re.compile(allow_empty)
empty = sorted(cell.name for cell in top_layout.each_cell()
               if cell.is_empty() and not cell.name.startswith("VIA") and cell.cell_index() != top_cell.cell_index())
unexpected = [name for name in empty if not allowed.fullmatch(name)]
verdict(not unexpected, "no empty cell but the allowed ones (empty: %s)" % (" ".join(empty) or "none"))

print("gds check: %s" % ("PASS" if not failures else "FAIL, %d failed" % len(failures)))
sys.exit(1 if failures else 0)
