#!/usr/bin/env python3
"""Outline, notch, block placements and pins by edge and layer of a routed DEF, for the integration notes."""

import argparse
import re
import sys
from collections import defaultdict

EPSILON = 0.01


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    placement = []
    if blockages:
        for match in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            placement.append([int(value) / units for value in match.groups()])
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for block in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        use = re.search(r"\+ USE (\w+)", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            for shape in re.finditer(r"\+ LAYER (\w+) \(", block):
                pins.append({"name": name, "layer": shape.group(1), "box": None, "direction": "", "use": use.group(1)})
            continue
        for port in re.finditer(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block):
            layer = port.group(1)
            left, bottom, right, top, x, y = (int(value) / units for value in port.groups()[1:])
            pins.append({"name": name, "layer": layer, "box": (x + left, y + bottom, x + right, y + top),
                         "direction": direction.group(1) if direction else "", "use": use.group(1) if use else ""})
    components = re.findall(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M)
    return units, die, placement, pins, components


def edge(box, die, notch):
    left, bottom, right, top = box
    if abs(left - die[0]) < EPSILON:
        return "west"
    if abs(bottom - die[1]) < EPSILON:
        return "south"
    if abs(top - die[3]) < EPSILON:
        return "north"
    if abs(right - die[2]) < EPSILON:
        return "east"
    if notch and abs(right - notch[0]) < 1.0 and bottom >= notch[1] - EPSILON:
        return "notch edge (leg, facing the notch)"
    if notch and abs(top - notch[1]) < 1.0 and left >= notch[0] - EPSILON:
        return "notch floor (row, facing the notch)"
    return "inside the outline"


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block", default="gae_tile", help="master of the placed blocks to list")
    parser.add_argument("--notch", action="store_true", help="the outline must have a notch")
    arguments = parser.parse_args()

    try:
        _, die, placement, pins, components = read_def(arguments.def_file)
    except (OSError, AttributeError) as error:
        print(f"outline report: FAIL ({error})")
        return 1
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"layout: {arguments.def_file}")
    print(f"die: {width:.3f} x {height:.3f} um, bounding box {width * height:,.0f} um2")
    notch = next((box for box in placement if abs(box[2] - die[2]) < EPSILON and abs(box[3] - die[3]) < EPSILON), None)
    if notch:
        notch_width, notch_height = notch[2] - notch[0], notch[3] - notch[1]
        print(f"notch: x {notch[0]:.3f} to {notch[2]:.3f}, y {notch[1]:.3f} to {notch[3]:.3f} um "
              f"({notch_width:.3f} x {notch_height:.3f} um), L area {width * height - notch_width * notch_height:,.0f} um2")
    else:
        print("notch: none found (no placement blockage at the north-east corner)")

    blocks = [(name, int(x), int(y), orientation) for name, master, x, y, orientation in components
              if master == arguments.block]
    for name, x, y, orientation in sorted(blocks, key=lambda entry: entry[1]):
        print(f"{arguments.block} {name}: origin ({x / 1000:.3f}, {y / 1000:.3f}) um, orientation {orientation}")

    groups = defaultdict(lambda: defaultdict(int))
    supplies = defaultdict(lambda: defaultdict(int))
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies[pin["name"]][pin["layer"]] += 1
            continue
        side = edge(pin["box"], die, notch)
        groups[side][(bus(pin["name"]), pin["direction"], pin["layer"])] += 1
    print(f"signal pins: {sum(1 for pin in pins if pin['use'] not in ('POWER', 'GROUND'))}")
    for side in sorted(groups):
        total = sum(groups[side].values())
        layers = defaultdict(int)
        for (_, _, layer), count in groups[side].items():
            layers[layer] += count
        print(f"{side}: {total} pins ({', '.join(f'{count} on {layer}' for layer, count in sorted(layers.items()))})")
        names = defaultdict(lambda: [0, set(), ""])
        for (name, direction, layer), count in groups[side].items():
            names[name][0] += count
            names[name][1].add(layer)
            names[name][2] = direction.lower()
        for name, (count, layer_set, direction) in sorted(names.items()):
            print(f"    {name:18} {direction:6} {count:4}  {'/'.join(sorted(layer_set))}")
    for name, layers in sorted(supplies.items()):
        print(f"supply {name}: " + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(layers.items())))
    ok = notch or not arguments.notch
    print(f"outline report: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
