#!/usr/bin/env python3
"""The top's abstract, as read back by the layout tools, against the routed DEF: size, pins, supply and the notch."""

import argparse
import re
import sys
from collections import defaultdict

from outline_report import read_def

EPSILON = 0.0015
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 10)]


def read_listing(path):
    size, pins, obstructions = None, defaultdict(list), []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "size":
                    size = (float(fields[1]), float(fields[2]), fields[3])
                elif fields[0] == "pin":
                    name, direction, use, layer = fields[1:5]
                    pins[name].append((direction, use, layer, tuple(float(value) for value in fields[5:9])))
                elif fields[0] == "obs":
                    obstructions.append((fields[1], tuple(float(value) for value in fields[2:6])))
                else:
                    raise ValueError(fields[0])
            except (IndexError, ValueError) as error:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    if size is None:
        raise ValueError(f"{path}: no size line")
    return size, pins, obstructions


def overlap(first, second):
    """Area that two boxes share."""
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > EPSILON and height > EPSILON else 0.0


def inside(box, region):
    return (box[0] >= region[0] - EPSILON and box[1] >= region[1] - EPSILON
            and box[2] <= region[2] + EPSILON and box[3] <= region[3] + EPSILON)


def same_box(first, second):
    return all(abs(a - b) < EPSILON for a, b in zip(first, second))


def lane(box, die, notch):
    """The stretch between a pin and the edge that it faces."""
    left, bottom, right, top = box
    if abs(left - die[0]) < EPSILON:
        return (die[0], bottom, right, top)
    if abs(bottom - die[1]) < EPSILON:
        return (left, die[1], right, top)
    if right <= notch[0] + EPSILON and notch[0] - right < 1.0 and bottom >= notch[1] - EPSILON:
        return (left, bottom, notch[0], top)
    return None


def read_tracks(path):
    """{(layer, axis): (start, step)} of the DEF's TRACKS statements, in microns."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return {(layer, axis): (int(start) / units, int(step) / units)
            for axis, start, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M)}


def on_track(value, track):
    start, step = track
    offset = (value - start) / step
    return abs(offset - round(offset)) < 1e-3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--listing", required=True, help="check_abstract.tcl listing")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--overlap", action="store_true", help="the abstract must give the L as OVERLAP shapes")
    parser.add_argument("--show", type=int, default=12)
    arguments = parser.parse_args()

    try:
        size, pins, obstructions = read_listing(arguments.listing)
        _, die, placement, def_pins, _ = read_def(arguments.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"abstract check: FAIL (cannot read: {error})")
        return 1
    notch = next((box for box in placement if abs(box[2] - die[2]) < EPSILON and abs(box[3] - die[3]) < EPSILON), None)
    if notch is None:
        print("abstract check: FAIL (the DEF has no notch)")
        return 1
    leg = (die[0], die[1], notch[0], die[3])
    row = (notch[0], die[1], die[2], notch[1])
    l_area = (leg[2] - leg[0]) * (leg[3] - leg[1]) + (row[2] - row[0]) * (row[3] - row[1])
    results = []

    def verdict(ok, text, faults=()):
        results.append(ok)
        print(f"{'ok  ' if ok else 'FAIL'} {text}")
        for fault in list(faults)[:arguments.show]:
            print(f"       {fault}")
        if len(faults) > arguments.show:
            print(f"       ... {len(faults) - arguments.show} more")

    # Size
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"abstract: {size[0]:.3f} x {size[1]:.3f} um, {size[2]}; DEF die {width:.3f} x {height:.3f} um; "
          f"notch x {notch[0]:.3f} to {notch[2]:.3f}, y {notch[1]:.3f} to {notch[3]:.3f} um")
    verdict(abs(size[0] - width) < EPSILON and abs(size[1] - height) < EPSILON and size[2] == "BLOCK",
            "size is the DEF's die and the class is BLOCK")

    # Signal pins against the DEF
    signal = [pin for pin in def_pins if pin["use"] not in ("POWER", "GROUND")]
    faults = []
    for pin in signal:
        shapes = pins.get(pin["name"])
        if not shapes:
            faults.append(f"{pin['name']}: not in the abstract")
            continue
        direction, _, layer, box = shapes[0]
        if direction != pin["direction"]:
            faults.append(f"{pin['name']}: {direction} in the abstract, {pin['direction']} in the DEF")
        if not any(shape[2] == pin["layer"] and same_box(shape[3], pin["box"]) for shape in shapes):
            faults.append(f"{pin['name']}: {layer} {box} in the abstract, {pin['layer']} {pin['box']} in the DEF")
    names = {pin["name"] for pin in signal}
    for name, shapes in sorted(pins.items()):
        if name not in names and shapes[0][1] not in ("POWER", "GROUND"):
            faults.append(f"{name}: in the abstract but not in the DEF")
    verdict(bool(signal) and not faults, f"{len(signal)} signal pins of the DEF in the abstract with their layer, shape and direction", faults)

    # Lanes
    faults = []
    for pin in signal:
        stretch = lane(pin["box"], die, notch)
        if stretch is None:
            faults.append(f"{pin['name']}: faces no edge of the L")
            continue
        for layer, box in obstructions:
            if layer == pin["layer"] and overlap(box, stretch) > 0:
                faults.append(f"{pin['name']}: {layer} obstruction {box} between the pin and its edge")
                break
    verdict(not faults, "every signal pin has a free lane on its layer to the edge that it faces", faults)

    # Tracks in each orientation
    # A pin along a west or east edge sits on a track across it, one on the south edge along it.
    # Mirrored, the track must lie as far from the other edge, which the die's size decides.
    tracks = read_tracks(arguments.def_file)
    placed = defaultdict(int)
    missing = set()
    faults = []
    for pin in signal:
        left, bottom, right, top = pin["box"]
        axis = "X" if abs(bottom - die[1]) < EPSILON else "Y"
        track = tracks.get((pin["layer"], axis))
        if track is None:
            missing.add(f"{pin['layer']} {axis}")
            continue
        centre = (left + right) / 2 if axis == "X" else (bottom + top) / 2
        size = width if axis == "X" else height
        mirrored = {"X": ("FN", "S"), "Y": ("FS", "S")}[axis]
        for orientation in ("N", "FN", "FS", "S"):
            value = size - centre if orientation in mirrored else centre
            placed[orientation] += on_track(value, track)
        if not on_track(centre, track):
            faults.append(f"{pin['name']}: {pin['layer']} at {centre:.3f} um, off the tracks from {track[0]:.3f} every {track[1]:.3f} um")
    print("signal pins on their layer's tracks, the tracks kept at the block's origin: " +
          ", ".join(f"{orientation} {placed[orientation]}" for orientation in ("N", "FN", "FS", "S")) + f" of {len(signal)}")
    verdict(not faults and not missing, "every signal pin lies on its layer's tracks in orientation N",
            faults + [f"no tracks for {name}" for name in sorted(missing)])

    # Supply
    def in_l(box):
        return inside(box, die) and overlap(box, notch) == 0

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = pins.get(net, [])
        layers = sorted({shape[2] for shape in shapes})
        outside = [shape[3] for shape in shapes if not in_l(shape[3])]
        verdict(bool(shapes) and layers == [arguments.supply_layer] and all(shape[1] == use for shape in shapes) and not outside,
                f"{net}: {len(shapes)} shapes on {', '.join(layers) or 'no layer'}, use {use}, all over the L",
                [f"outside the L: {box}" for box in outside])

    # Obstructions
    by_layer = defaultdict(float)
    in_notch = []
    stray = []
    for layer, box in obstructions:
        if layer == "OVERLAP":
            continue
        shared = overlap(box, notch)
        if shared > 0:
            in_notch.append(f"{layer} {box}: {shared:.3f} um2 in the notch")
        if not in_l(box):
            stray.append(f"{layer} {box}")
        by_layer[layer] += (box[2] - box[0]) * (box[3] - box[1])
    for shapes in pins.values():
        for _, _, layer, box in shapes:
            by_layer[layer] += (box[2] - box[0]) * (box[3] - box[1])
    print("obstructions and pins by layer, share of the L covered:")
    for layer in sorted(by_layer, key=lambda name: (not name.startswith("M"), name)):
        print(f"    {layer:6} {100 * by_layer[layer] / l_area:6.2f}%")
    verdict(bool(obstructions) and not in_notch, f"{len(obstructions)} obstructions, none in the notch", in_notch)
    verdict(not stray, "every obstruction lies inside the L", stray)
    missing = [layer for layer in SIGNAL_LAYERS if by_layer.get(layer, 0) < 0.99 * l_area]
    verdict(not missing, "obstructions and pins cover at least 99% of the L on each of M1 to M9", missing)

    # Outline in OVERLAP shapes
    shapes = [box for layer, box in obstructions if layer == "OVERLAP"]
    if arguments.overlap:
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in shapes)
        wrong = [box for box in shapes if not in_l(box)]
        verdict(bool(shapes) and abs(area - l_area) < 0.01 and not wrong,
                f"OVERLAP shapes give the L: {len(shapes)} shapes, {area:,.1f} of {l_area:,.1f} um2", wrong)
    else:
        verdict(not shapes, f"no OVERLAP shapes ({len(shapes)} found)")

    failed = results.count(False)
    print(f"abstract check: {'PASS' if not failed else f'FAIL, {failed} of {len(results)} checks'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
