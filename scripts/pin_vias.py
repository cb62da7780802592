#!/usr/bin/env python3
"""Top nets that drop a V3 via onto a tile's west M4 pins inside its outline, against the router's markers."""

import argparse
import re
import sys


def fail(message):
    sys.exit("pin_vias: " + message)


def read_tech_vias(path):
    vias, name, layers = {}, None, []
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name, layers = words[1], []
        elif name and words[:1] == ["LAYER"]:
            layers.append(words[1])
        elif name and words[:2] == ["END", name]:
            vias[name] = layers
            name = None
    if not vias:
        fail("no VIA in " + path)
    return vias


def read_tile(path):
    pins, obstructions = {}, []
    pin = layer = None
    in_obs = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer == "M4":
            box = tuple(float(value) for value in words[1:5])
            if in_obs:
                obstructions.append(box)
            elif pin:
                pins.setdefault(pin, []).append(box)
    west = {name: boxes[0] for name, boxes in pins.items() if boxes[0][0] == 0.0}
    if not west:
        fail("no M4 pin on the west edge in " + path)
    return west, obstructions


def read_def(path, inst, west):
    place, scale, def_vias, nets = None, None, {}, {}
    section, block = None, []
    pattern = re.compile(r"\(\s*%s\s+(\S+)\s*\)" % re.escape(inst))
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith(("VIAS ", "COMPONENTS ", "NETS ")):
            section = line.split()[0]
            continue
        elif line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS" and line.split()[:2] == ["-", inst]:
            found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not found:
                fail("no placement for %s" % inst)
            place = (int(found.group(1)), int(found.group(2)), found.group(3))
        elif section == "VIAS" and line.lstrip().startswith("- "):
            def_vias[line.split()[1]] = ["V3"] if re.search(r"\bV3\b", line) else []
        elif section == "NETS":
            if line.startswith("    - "):
                block = [line]
            else:
                block.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(block)
                found = pattern.search(text)
                if found and found.group(1).replace("\\", "") in west:
                    nets[text.split()[1]] = (found.group(1).replace("\\", ""), text)
    if scale is None:
        fail("no UNITS DISTANCE in " + path)
    if place is None:
        fail("no component %s in %s" % (inst, path))
    if place[2] != "N":
        fail("%s is placed %s; only N is handled" % (inst, place[2]))
    if not nets:
        fail("no net of %s on its west pins" % inst)
    return (place[0] / scale, place[1] / scale), scale, def_vias, nets


def via_points(text, scale, names):
    # a via sits at the last point given before its name
    points = []
    for statement in re.split(r"\bNEW\b|\+ ROUTED", text)[1:]:
        x = y = None
        for token in re.findall(r"\([^)]*\)|\S+", statement):
            if token.startswith("("):
                values = token.strip("() ").split()
                # a RECT patch gives four offsets, not a point
                if len(values) in (2, 3):
                    if values[0] != "*":
                        x = int(values[0]) / scale
                    if values[1] != "*":
                        y = int(values[1]) / scale
            elif token in names and x is not None:
                points.append((token, x, y))
    return points


def read_markers(path):
    text = open(path).read()
    count = text.count("violation type:")
    markers = re.findall(r"violation type: (.+?)\n\s*srcs: (.+?)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                         r"\(([\d.]+), ([\d.]+)\) on Layer (\S+)", text)
    if len(markers) != count:
        fail("%s: %d markers, %d parsed" % (path, count, len(markers)))
    return [(kind, re.findall(r"net:(\S+)", sources), tuple(map(float, box)), layer)
            for kind, sources, *box, layer in markers]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tech_lef")
    parser.add_argument("tile_lef")
    parser.add_argument("top_def")
    parser.add_argument("markers", help="the router's marker report")
    parser.add_argument("--inst", default="u_tile_0")
    args = parser.parse_args()

    tech_vias = read_tech_vias(args.tech_lef)
    west, obstructions = read_tile(args.tile_lef)
    (origin_x, origin_y), scale, def_vias, nets = read_def(args.top_def, args.inst, west)
    v3_names = {name for name, layers in {**tech_vias, **def_vias}.items() if "V3" in layers}
    markers = read_markers(args.markers)

    # V3 vias on a pin, inside the outline
    drops = {}
    for net, (pin, text) in nets.items():
        x0, y0, x1, y1 = west[pin]
        box = (origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1)
        for via, x, y in via_points(text, scale, v3_names):
            if origin_x < x <= box[2] and box[1] <= y <= box[3]:
                in_obs = any(o[0] <= x - origin_x <= o[2] and o[1] <= y - origin_y <= o[3] for o in obstructions)
                drops[net] = (pin, via, x, y, box, in_obs)

    print("%d top nets on %d west M4 pins of %s at %.3f, %.3f" % (len(nets), len(west), args.inst, origin_x, origin_y))
    print("%d drop a V3 via onto their pin inside the outline" % len(drops))

    marked = set()
    print("\nmarker  net         pin                 marker box (um)                        side   via x, y          in M4 OBS")
    for number, (kind, sources, box, layer) in enumerate(markers, 1):
        net = next((name for name in sources if name in drops), None)
        if net is None:
            print("%-7d %-11s %-19s %-38s %-6s %s" % (number, ",".join(sources) or "-", "-", "%s %s" % (kind, layer), "-", "no V3 via on a pin"))
            continue
        marked.add(net)
        pin, via, x, y, pin_box, in_obs = drops[net]
        side = "above" if box[1] >= pin_box[3] - 1e-6 else "below" if box[3] <= pin_box[1] + 1e-6 else "over"
        print("%-7d %-11s %-19s %-38s %-6s %7.3f, %7.3f  %s" % (
            number, net, pin, "%.3f-%.3f, %.3f-%.3f %s" % (box[0], box[2], box[1], box[3], layer), side, x, y, "yes" if in_obs else "no"))

    print("\nwithout a marker:")
    for net, (pin, via, x, y, pin_box, in_obs) in sorted(drops.items(), key=lambda item: item[1][3]):
        if net not in marked:
            print("        %-11s %-19s via %s at %.3f, %.3f, in M4 OBS %s" % (net, pin, via, x, y, "yes" if in_obs else "no"))


if __name__ == "__main__":
    main()
