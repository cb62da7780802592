# Copy of a GDS with one shape taken out of its top cell, or of the cell given, for the fault runs
# of the GDS checks
# klayout -zz -r gds_drop_shape.py -rd in=GDS -rd out=GDS [-rd cell=NAME]
import pya

layout = pya.Layout()
layout.read(globals()["in"])
target = layout.cell(globals()["cell"]) if "cell" in globals() else layout.top_cell()
if target is None:
    raise RuntimeError("no cell %s in %s" % (globals()["cell"], globals()["in"]))
for index in layout.layer_indexes():
    shapes = target.shapes(index)
    if not shapes.is_empty():
        shape = next(iter(shapes.each()))
        print("dropped from %s on %s: %s" % (target.name, layout.get_info(index), shape))
        shapes.erase(shape)
        break
layout.write(out)
