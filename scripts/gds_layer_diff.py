# Layer-by-layer comparison of two GDS files of one design, such as a level before and after an ECO
# klayout -zz -r gds_layer_diff.py -rd base=GDS -rd changed=GDS -rd tech=LYT [-rd allowed="M2 V2 ..."]
#
# Shapes are compared cell by cell. A via of the router is a cell of its own, so a via that differs
# in the top cell counts for the layers that the via cell draws. The comparison passes when only
# the allowed layers differ and no cell but the top differs at all.
import re
import sys

import pya


def layer_names(tech_file):
    """GDS layer and datatype to the technology's name, from the LEF/DEF layer map of the .lyt."""
    text = open(tech_file).read()
    names = {}
    for name, number, datatype in re.findall(r"'([A-Z0-9.]+) : (\d+)/(\d+)'", text):
        names[(int(number), int(datatype))] = name
    return names


class Counter(pya.LayoutDiff):
    def __init__(self):
        super().__init__()
        self.cell = ""
        self.layer = None
        self.shapes = {}
        self.instances = {}
        self.cells_only = []
        self.on_begin_cell = self.begin_cell
        self.on_begin_layer = self.begin_layer
        for kind in ("polygon", "box", "path", "edge", "text"):
            for side in ("a", "b"):
                setattr(self, f"on_{kind}_in_{side}_only", self.shape)
        self.on_instance_in_a_only = self.instance_a
        self.on_instance_in_b_only = self.instance_b
        self.on_cell_in_a_only = self.cell_only
        self.on_cell_in_b_only = self.cell_only

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, layer, index_a, index_b):
        self.layer = (layer.layer, layer.datatype)

    def shape(self, *arguments):
        key = (self.cell, self.layer)
        self.shapes[key] = self.shapes.get(key, 0) + 1

    def instance(self, layout, array):
        name = layout.cell(array.cell_index).name
        key = (self.cell, name)
        self.instances[key] = self.instances.get(key, 0) + array.size()

    def instance_a(self, array, property_id):
        self.instance(self.layout_a(), array)

    def instance_b(self, array, property_id):
        self.instance(self.layout_b(), array)

    def cell_only(self, cell):
        self.cells_only.append(cell.name)


names = layer_names(tech)
first = pya.Layout()
first.read(base)
second = pya.Layout()
second.read(changed)
top_name = first.top_cell().name
if second.top_cell().name != top_name:
    print(f"FAIL: top cells differ: {top_name} and {second.top_cell().name}")
    sys.exit(1)

counter = Counter()
counter.compare(first, second, pya.LayoutDiff.Verbose | pya.LayoutDiff.NoTextOrientation)


def via_layers(layout, name):
    cell = layout.cell(name)
    found = []
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.append(names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
    return found


differing = {}
other_cells = set(counter.cells_only)
for (cell, layer), count in counter.shapes.items():
    if cell != top_name:
        other_cells.add(cell)
        continue
    name = names.get(layer, f"{layer[0]}/{layer[1]}")
    differing.setdefault(name, [0, 0])[0] += count
for (cell, child), count in counter.instances.items():
    if cell != top_name:
        other_cells.add(cell)
        continue
    if not child.startswith("VIA"):
        other_cells.add(f"{top_name} instances of {child}")
        continue
    layout = second if second.cell(child) is not None else first
    for name in via_layers(layout, child):
        differing.setdefault(name, [0, 0])[1] += count

print(f"base: {base}")
print(f"changed: {changed}")
print(f"{'layer':<10} {'shapes':>8} {'vias':>8}")
order = sorted(differing, key=lambda name: (re.sub(r"\d", "", name), int(re.sub(r"\D", "", name) or 0)))
for name in order:
    shapes, vias = differing[name]
    print(f"{name:<10} {shapes:>8} {vias:>8}")
print("layers that differ: " + (" ".join(order) if order else "none"))
if other_cells:
    print("cells other than the top that differ: " + " ".join(sorted(other_cells)[:20]))

allowed_layers = set(globals().get("allowed", "").split())
outside = [name for name in order if allowed_layers and re.sub(r"\..*$", "", name) not in allowed_layers]
if other_cells or outside:
    if outside:
        print("differing outside the allowed layers: " + " ".join(outside))
    print("gds layer comparison: FAIL")
    sys.exit(1)
print("gds layer comparison: PASS")
