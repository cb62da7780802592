# The tile's abstract at its west and east pins: spacing of the obstructions to every edge pin by the
# kit's rules for the layer, and every shape of the routed tile on that layer under an obstruction or pin
# klayout -zz -r abstract_edge_check.py -rd lef=ABSTRACT -rd lefs="TECH_LEF CELL_LEFS" -rd def=TILE_DEF
import re
import sys

import pya

failures = []


def verdict(ok, text):
    print(("ok   " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


def stop(text):
    verdict(False, text)
    print("abstract edge check: FAIL")
    sys.exit(1)


def to_dbu(value):
    return int(round(float(value) * 1000))


tech, *cells = lefs.split()

# Abstract
size, pins, obstructions = None, {}, {}
section, layer = None, None
for number, line in enumerate(open(lef), 1):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "SIZE":
        size = (to_dbu(words[1]), to_dbu(words[3]))
    elif words[0] == "PIN":
        section = ("pin", words[1])
    elif words[0] == "OBS":
        section = ("obs", None)
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        if section is None or len(words) != 5:
            stop("%s line %d: RECT outside a pin or OBS, or not four values" % (lef, number))
        box = pya.Box(*[to_dbu(value) for value in words[1:5]])
        if section[0] == "pin":
            pins.setdefault(layer, []).append((section[1], box))
        else:
            obstructions.setdefault(layer, pya.Region()).insert(box)
    elif words[0] == "POLYGON":
        stop("%s line %d: POLYGON is not read" % (lef, number))
if size is None:
    stop("no SIZE in %s" % lef)
width = size[0]
edge_pins = {name: [(pin, box, "west" if box.left == 0 else "east") for pin, box in boxes
                    if box.left == 0 or box.right == width] for name, boxes in pins.items()}
edge_pins = {name: boxes for name, boxes in edge_pins.items() if boxes}
if not edge_pins:
    stop("no pin on the west or east edge of %s" % lef)
print("abstract: %s, %.3f x %.3f um, edge pins on %s" % (
    lef, size[0] / 1000, size[1] / 1000, ", ".join("%s (%d)" % (name, len(boxes)) for name, boxes in edge_pins.items())))

# Spacing rules of the layers
tech_text = open(tech).read()
rules = {}
for name in edge_pins:
    block = re.search(r"^LAYER %s\s*$(.*?)^END %s\s*$" % (name, name), tech_text, re.M | re.S)
    if not block:
        stop("no layer %s in %s" % (name, tech))
    spacing = re.search(r"^\s*SPACING ([\d.]+) ;", block.group(1), re.M)
    table = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", block.group(1), re.M)
    if not spacing:
        stop("no SPACING of %s in %s" % (name, tech))
    steps = [(0, to_dbu(spacing.group(1)))]
    if table:
        for row in re.findall(r"WIDTH\s+([\d.]+)((?:\s+[\d.]+)+)", table.group(1)):
            steps.append((to_dbu(row[0]), max(to_dbu(value) for value in row[1].split())))
    rules[name] = sorted(set(steps))
    print("%s spacing: %s" % (name, ", ".join("%.3f um from width %.3f um" % (space / 1000, low / 1000)
                                            for low, space in rules[name])))

# Clearance of each edge pin
# A shape nearer than a rule's spacing is a fault, save the one that goes on along the pin's own
# track from its inner end, which is the pin's own wire.
for name, boxes in edge_pins.items():
    region = obstructions.get(name, pya.Region()).merged()
    verdict(not region.is_empty(), "%s has obstructions in the abstract (%d shapes)" % (name, region.count()))
    for low, space in rules[name]:
        if low > 0:
            # parts at least this wide: an opening by just under half the width
            shrink = (low - 1) // 2
            wide = region.sized(-shrink).sized(shrink) & region
        else:
            wide = region
        for side in ("west", "east"):
            faults = []
            for pin, box, where in boxes:
                if where != side:
                    continue
                halo = pya.Region(box.enlarged(space - 1, space - 1))
                inner_end = box.right if side == "west" else box.left
                track = pya.Box(inner_end, box.bottom, inner_end + space, box.top) if side == "west" \
                    else pya.Box(inner_end - space, box.bottom, inner_end, box.top)
                near = (wide & halo) - pya.Region(track)
                if not near.is_empty():
                    faults.append("%s at %.3f, %.3f (%s)" % (pin, box.left / 1000, box.bottom / 1000, near.bbox()))
            count = sum(1 for _pin, _box, where in boxes if where == side)
            kind = "an obstruction at least %.3f um wide" % (low / 1000) if low else "any obstruction"
            verdict(count > 0 and not faults, "%s: %d %s pins, none within %.3f um of %s%s" % (
                name, count, side, space / 1000, kind,
                "" if not faults else "; %d faults: %s" % (len(faults), "; ".join(faults[:4]))))

# Routed metal under the abstract
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [tech] + cells
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
if top.bbox().right != width:
    stop("the DEF's layout ends at x %.3f um, the abstract's at %.3f um" % (top.bbox().right / 1000, width / 1000))
for name in edge_pins:
    metal = pya.Region()
    read = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name or info.name.startswith(name + ".") and not info.name.endswith((".LABEL", ".BLK", ".OBS")):
            metal.insert(top.begin_shapes_rec(index))
            read.append(info.name)
    if metal.is_empty():
        stop("no %s shape in %s" % (name, globals()["def"]))
    cover = obstructions.get(name, pya.Region()) + pya.Region([box for _pin, box in pins[name]])
    bare = metal - cover
    verdict(bare.is_empty(), "%s: every routed shape (%d, layers %s) lies under an obstruction or pin%s" % (
        name, metal.count(), " ".join(sorted(read)),
        "" if bare.is_empty() else "; %d pieces bare, first %s" % (bare.count(), next(bare.each()).bbox())))

print("abstract edge check: %s" % ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
