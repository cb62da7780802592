# Copy of a GDS with one shape taken out of its top cell, for the GDS check's fault run
# klayout -zz -r gds_drop_shape.py -rd in=GDS -rd out=GDS
import pya

layout = pya.Layout()
layout.read(globals()["in"])
top = layout.top_cell()
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    if not shapes.is_empty():
        shape = next(iter(shapes.each()))
        print("dropped from %s on %s: %s" % (top.name, layout.get_info(index), shape))
        shapes.erase(shape)
        break
layout.write(out)
