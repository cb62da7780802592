#!/usr/bin/env python3
"""Static drop at the top's tiles, from sign-off's voltage files of one or more runs."""
import argparse
import csv
import os
import re
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    sys.exit("drop_compare: " + message)


def tile_abstract(path, cell, nets):
    """Size of the cell and its supply pin shapes by net, as (layer, x1, y1, x2, y2) in um."""
    size = None
    shapes = {net: [] for net in nets}
    macro = pin = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != cell:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin in shapes:
                shapes[pin].append((layer, *(float(value) for value in words[1:5])))
    if size is None:
        fail(f"no SIZE of {cell} in {path}")
    for net, boxes in shapes.items():
        if not boxes:
            fail(f"no {net} pin shapes of {cell} in {path}")
    return size, shapes


def tile_places(path, cell, size):
    units = None
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+%s\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % re.escape(cell))
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                if units is None:
                    fail(f"{path} places {cell} before its UNITS line")
                name, x, y, orient = match.groups()
                if orient != "N":
                    fail(f"{name} is placed {orient}; only N is read")
                left, bottom = int(x) / units, int(y) / units
                places[name] = (left, bottom, left + size[0], bottom + size[1])
    if not places:
        fail(f"no placed {cell} in {path}")
    return places


def read_voltages(path, net):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path} starts with {header}, not {HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER) or row[1] != net:
                fail(f"{path}:{number}: unexpected row {row}")
            try:
                rows.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                fail(f"{path}:{number}: unparsed row {row}")
    if not rows:
        fail(f"{path} has no rows")
    return rows


def pin_currents(path, places, shapes, grid_layer):
    """Current through the vias from the grid layer onto each tile's supply pins, by via column."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    layers = {shape[0] for shape in shapes}
    boxes = {tile: [(layer, left + x1, bottom + y1, left + x2, bottom + y2) for layer, x1, y1, x2, y2 in shapes]
             for tile, (left, bottom, _, _) in places.items()}
    columns = {tile: {} for tile in places}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 7:
            fail(f"{path} starts with {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                fail(f"{path}:{number}: unparsed row {row}")
            if grid_layer not in (row[0], row[3]) or not layers & {row[0], row[3]} or row[0] == row[3]:
                continue
            end = 0 if row[0] in layers else 3
            try:
                x, y, current = float(row[end + 1]), float(row[end + 2]), float(row[6])
            except ValueError:
                fail(f"{path}:{number}: unparsed row {row}")
            for tile, pins in boxes.items():
                if any(layer == row[end] and x1 <= x <= x2 and y1 <= y <= y2 for layer, x1, y1, x2, y2 in pins):
                    column = round(x, 1)
                    columns[tile][column] = columns[tile].get(column, 0.0) + current
                    break
    return columns


def inside(places, x, y):
    return any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in places.values())


def summary(rows, places, volts, ground):
    drop = (lambda v: v) if ground else (lambda v: volts - v)
    tiles = {}
    worst_rest = None
    rest = {}
    for name, x, y, voltage in rows:
        value = drop(voltage)
        if name in places:
            left, bottom, right, top = places[name]
            if not (left <= x <= right and bottom <= y <= top):
                fail(f"{name} is drawn at ({x}, {y}), outside its placement")
            tiles[name] = (value, x, y)
        elif not inside(places, x, y):
            rest[(name, x, y)] = value
            if worst_rest is None or value > worst_rest[0]:
                worst_rest = (value, name, x, y)
    missing = sorted(set(places) - set(tiles))
    if missing:
        fail("no node for " + ", ".join(missing))
    return tiles, worst_rest, rest


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the tile's abstract")
    parser.add_argument("--cell", default="gae_tile")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    parser.add_argument("--grid-layer", default="M7", help="the top's layer that joins the tiles' pins")
    parser.add_argument("--currents", action="store_true",
                        help="also sum the reference's via currents onto each tile's pins")
    parser.add_argument("runs", nargs="+", metavar="NAME=DIR", help="sign-off out folders; the first is the one the others are compared with")
    args = parser.parse_args()

    runs = []
    for entry in args.runs:
        name, _, folder = entry.partition("=")
        if not folder:
            fail(f"{entry} is not NAME=DIR")
        runs.append((name, folder))
    size, shapes = tile_abstract(args.lef, args.cell, args.nets)
    places = tile_places(args.def_file, args.cell, size)
    percent = 100.0 / args.volts

    for net in args.nets:
        results = []
        for name, folder in runs:
            rows = read_voltages(os.path.join(folder, "ir", f"{net}.voltage.csv"), net)
            results.append((name, rows, *summary(rows, places, args.volts, net in args.ground)))

        print(f"{net}: drop in mV (% of {args.volts} V)")
        print("  " + "node".ljust(24) + "".join(name.rjust(18) for name, *_ in results)
              + ("".join(("%s-%s" % (name, results[0][0])).rjust(14) for name, *_ in results[1:])))
        for tile in sorted(places, key=lambda key: places[key][0]):
            values = [result[2][tile][0] for result in results]
            x, y = results[0][2][tile][1:]
            line = "  " + f"{tile} ({x:.1f}, {y:.1f})".ljust(24)
            line += "".join(f"{1e3 * value:9.3f} ({value * percent:5.3f}%)".rjust(18) for value in values)
            line += "".join(f"{1e3 * (value - values[0]):+11.3f}".rjust(14) for value in values[1:])
            print(line)
        if args.currents:
            columns = pin_currents(os.path.join(runs[0][1], "ir", f"{net}.current.csv"), places, shapes[net],
                                   args.grid_layer)
            print(f"  current onto the tiles' {net} pins in {results[0][0]}, in mA, by {args.grid_layer} column:")
            for tile in sorted(columns, key=lambda key: places[key][0]):
                if not columns[tile]:
                    fail(f"no via onto the pins of {tile}")
                parts = ", ".join(f"{x:.1f}: {1e3 * value:.2f}" for x, value in sorted(columns[tile].items()))
                print(f"    {tile}: {1e3 * sum(columns[tile].values()):.3f} ({parts})")
        for name, _, tiles, _, _ in results:
            tile = max(tiles, key=lambda key: tiles[key][0])
            print(f"  worst tile in {name}: {1e3 * tiles[tile][0]:.3f} mV ({tiles[tile][0] * percent:.4f}%) at {tile}")

        reference = results[0][3]
        key = (reference[1], reference[2], reference[3])
        line = "  " + "worst outside the tiles".ljust(24)
        for result in results:
            value = result[4].get(key)
            if value is None:
                fail(f"{result[0]} has no node {key}")
            line += f"{1e3 * value:9.3f} ({value * percent:5.3f}%)".rjust(18)
        for result in results[1:]:
            line += f"{1e3 * (result[4][key] - reference[0]):+11.3f}".rjust(14)
        print(line + f"  ({reference[1]} at ({reference[2]:.2f}, {reference[3]:.2f}) in {results[0][0]})")
        for name, _, _, worst, _ in results:
            print(f"  worst outside the tiles in {name}: {1e3 * worst[0]:.3f} mV ({worst[0] * percent:.4f}%) "
                  f"at {worst[1]} ({worst[2]:.2f}, {worst[3]:.2f})")
        reference_rest = results[0][4]
        for name, _, _, _, rest in results[1:]:
            shared = set(rest) & set(reference_rest)
            if len(shared) != len(reference_rest):
                fail(f"{name} and {results[0][0]} differ in their pins outside the tiles")
            change = max(sorted(shared), key=lambda node: abs(rest[node] - reference_rest[node]))
            print(f"  largest change outside the tiles, {name} against {results[0][0]}: "
                  f"{1e3 * (rest[change] - reference_rest[change]):+.4f} mV at {change[0]} ({change[1]:.2f}, {change[2]:.2f}), "
                  f"{len(shared)} pins")
        print()


if __name__ == "__main__":
    main()
