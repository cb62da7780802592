#!/usr/bin/env python3
"""Supply feed points of the top for sign-off's drop analysis, from the bump array and the DEF.

Every 40 um x 40 um bump cell, counted from the die's origin, holds one VDD and one VSS bump with
a 16 um pad on M9: VDD centred in the cell's lower left quarter and VSS in its upper right one. A
bump feeds the grid wherever an M9 strap of its own net has its centre line under the pad, so each
such strap gets a point on that line every 2 um along the part under the pad, kept half a step
inside the pad's edges and the strap's ends. A single point at the pad's centre left the current
to spread through a thin M9 strap and read about five times the drop. Pads over the notch have no
strap under them and feed nothing.

The points go between two marker lines of a copy of the sign-off configuration, written under
build/, and the committed configuration must equal that copy. The committed file is never written
here, so that a run leaves the checkout as it found it.
"""
import argparse
import re
import sys

BEGIN = "# Bump feed points, written by scripts/bump_sources.py from the routed DEF; not edited by hand"
END = "# End of bump feed points"


def read_straps(path, layer):
    """M9 centre lines by net as (x1, y1, x2, y2), in um, and the die."""
    units = 1000.0
    die = None
    straps = {}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "SPECIALNETS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                inside = False
            elif inside and words[0] == "-":
                net = words[1]
            elif inside and net and re.search(r"\b%s\s+\d+" % layer, line) and "STRIPE" in line:
                match = re.search(r"%s\s+\d+.*?\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)" % layer, line)
                if not match:
                    continue
                x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                x1, y1, x2, y2 = (float(value) / units for value in (x1, y1, x2, y2))
                straps.setdefault(net, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if die is None:
        sys.exit("no DIEAREA in %s" % path)
    return die, straps


def spread(low, high, step):
    """Points from low to high, both ends included, at most step apart."""
    if high <= low:
        return [(low + high) / 2]
    count = int((high - low) / step + 0.999999) + 1
    return [low + index * (high - low) / (count - 1) for index in range(count)]


def feed_points(die, straps, pitch, pad, step):
    """Points by net, and the pads that found no strap of their net."""
    offsets = {"VDD": (pitch / 4, pitch / 4), "VSS": (3 * pitch / 4, 3 * pitch / 4)}
    points = {net: [] for net in offsets}
    bare = {net: 0 for net in offsets}
    columns = int(round((die[2] - die[0]) / pitch + 0.5))
    rows = int(round((die[3] - die[1]) / pitch + 0.5))
    for column in range(columns):
        for row in range(rows):
            for net, (dx, dy) in offsets.items():
                cx = die[0] + column * pitch + dx
                cy = die[1] + row * pitch + dy
                left, right = cx - pad / 2, cx + pad / 2
                bottom, top = cy - pad / 2, cy + pad / 2
                if left < die[0] or right > die[2] or bottom < die[1] or top > die[3]:
                    continue
                found = []
                inset = step / 2
                for x1, y1, x2, y2 in straps.get(net, []):
                    if x1 == x2 and left <= x1 <= right and y1 <= top - 2 * inset and y2 >= bottom + 2 * inset:
                        low, high = max(y1, bottom) + inset, min(y2, top) - inset
                        found.extend((x1, y) for y in spread(low, high, step))
                    elif y1 == y2 and bottom <= y1 <= top and x1 <= right - 2 * inset and x2 >= left + 2 * inset:
                        low, high = max(x1, left) + inset, min(x2, right) - inset
                        found.extend((x, y1) for x in spread(low, high, step))
                if found:
                    points[net].extend(found)
                else:
                    bare[net] += 1
    return points, bare


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="committed sign-off TOML, which must hold these feed points")
    parser.add_argument("--out", required=True, help="copy of the configuration with the feed points written in")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=2.0)
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)
    if not straps.get("VDD") or not straps.get("VSS"):
        sys.exit("no %s straps of VDD and VSS in %s" % (args.layer, args.def_file))
    points, bare = feed_points(die, straps, args.pitch, args.pad, args.step)
    for net in ("VDD", "VSS"):
        if not points[net]:
            sys.exit("no %s pad lies over a %s strap" % (net, args.layer))
        print("%s: %d feed points, %d pads over no strap of theirs" % (net, len(points[net]), bare[net]))

    lines = [BEGIN, "[power]"]
    for net in ("VDD", "VSS"):
        entries = ", ".join('["%s", %.3f, %.3f]' % (args.layer, x, y) for x, y in sorted(points[net]))
        lines.append("sources.%s = [%s]" % (net, entries))
    lines.append(END)

    with open(args.config) as handle:
        committed = handle.read()
    block = "\n".join(lines) + "\n"
    if BEGIN in committed:
        head, rest = committed.split(BEGIN, 1)
        if END not in rest:
            sys.exit("%s has the first marker line but not the last" % args.config)
        text = head + block + rest.split(END, 1)[1].lstrip("\n")
    else:
        text = committed.rstrip("\n") + "\n\n" + block
    with open(args.out, "w") as handle:
        handle.write(text)

    if text != committed:
        sys.exit("bump feed points: FAIL, %s holds other feed points than %s; copy it over with make "
                 "top-bumps-commit and commit it" % (args.config, args.out))
    print("bump feed points: PASS, %s holds the feed points of %s" % (args.config, args.def_file))


if __name__ == "__main__":
    main()
