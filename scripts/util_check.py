#!/usr/bin/env python3
"""Utilization of the tile's core or of the top's leg."""

import argparse
import re

import layout_reader


def leg_box(layout, masters, tile):
    """The leg's core: the core west of the tile row, over the full core height."""
    core = layout_reader.core_box(layout, masters)
    tiles = [component for component in layout.components.values() if component.master == tile]
    if not tiles:
        raise ValueError(f"no {tile} instance in the top layout")
    row_west = min(component.x for component in tiles)
    return (core[0], core[1], row_west, core[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--tile", default="gae_tile")
    parser.add_argument("--spares", default=r"spare_g\d+_\w+", help="instance names of the spare cells")
    arguments = parser.parse_args()

    masters = layout_reader.read_lef(arguments.lef)
    layout = layout_reader.read_def(arguments.def_file, sections=("COMPONENTS",))
    if arguments.level == "top":
        area = leg_box(layout, masters, arguments.tile)
    else:
        area = layout_reader.core_box(layout, masters)
    core_area = (area[2] - area[0]) * (area[3] - area[1])

    spare_pattern = re.compile(arguments.spares)
    sums = {"cell": 0.0, "tap": 0.0, "fill": 0.0, "macro": 0.0, "spare": 0.0}
    counts = {"cell": 0, "tap": 0, "fill": 0, "macro": 0, "spare": 0}
    outside = 0
    unplaced = 0
    for component in layout.components.values():
        master = masters[component.master]
        if component.master == arguments.tile:
            continue
        if component.status not in ("PLACED", "FIXED"):
            unplaced += 1
            continue
        box = layout_reader.placed_box(component, master)
        if box[0] >= area[2] - 1e-6 or box[2] <= area[0] + 1e-6:
            outside += 1
            continue
        kind = layout_reader.cell_kind(master)
        sums[kind] += master.width * master.height
        counts[kind] += 1
        if kind == "cell" and spare_pattern.fullmatch(component.name):
            sums["spare"] += master.width * master.height
            counts["spare"] += 1
    if unplaced:
        print(f"{unplaced} instances are not placed")
        print("utilization check: FAIL")
        return 1

    used = sums["cell"] + sums["tap"] + sums["macro"]
    utilization = 100.0 * used / core_area
    without_spares = 100.0 * (used - sums["spare"]) / core_area
    where = "leg core" if arguments.level == "top" else "core"
    print(f"layout: {arguments.def_file}")
    print(f"{where}: x {area[0]:.3f} to {area[2]:.3f} um, y {area[1]:.3f} to {area[3]:.3f} um, {core_area:.1f} um2")
    print(f"{'group':<10} {'count':>7} {'area_um2':>10}")
    for kind, label in (("cell", "cells"), ("spare", "  spares"), ("tap", "taps"), ("macro", "macros"), ("fill", "fill")):
        print(f"{label:<10} {counts[kind]:>7} {sums[kind]:>10.1f}")
    if arguments.level == "top":
        print(f"left out: {outside} instances east of the leg (end strip), and the tiles")
    print(f"utilization: {utilization:.1f}% (cells with the spares, taps and macros; fill and decap left out), "
          f"target {arguments.target:.0f}%")
    print(f"without the spare cells: {without_spares:.1f}%")
    passed = counts["cell"] > 0 and utilization >= arguments.target
    print("utilization check: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    layout_reader.run_check("utilization check", main)
