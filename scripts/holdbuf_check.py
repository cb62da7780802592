#!/usr/bin/env python3
"""Share of the cell area taken by hold repair's cells."""

import argparse
import re

import layout_reader


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of the cell area")
    parser.add_argument("--pattern", default=r"hold\w*?\d+", help="instance names that hold repair gives (hold12, hold_eco12)")
    parser.add_argument("--spares", default=r"spare_g\d+_\w+",
                        help="instance names of the spare cells, which the share leaves out of the cell area")
    parser.add_argument("--before", help="layout from before the repair, to list every cell added since")
    parser.add_argument("--expect-repair", action="store_true",
                        help="the layout has been through hold repair, so finding no hold cell is a failure")
    arguments = parser.parse_args()

    masters = layout_reader.read_lef(arguments.lef)
    layout = layout_reader.read_def(arguments.def_file, sections=("COMPONENTS",))
    pattern = re.compile(arguments.pattern)
    spare_pattern = re.compile(arguments.spares)
    spare_area = 0.0
    spares = 0
    cell_area = 0.0
    hold_area = 0.0
    cells = 0
    hold_cells = 0
    hold_masters = {}
    for component in layout.components.values():
        master = masters[component.master]
        if layout_reader.cell_kind(master) != "cell":
            continue
        area = master.width * master.height
        if spare_pattern.fullmatch(component.name):
            spare_area += area
            spares += 1
            continue
        cell_area += area
        cells += 1
        if pattern.fullmatch(component.name):
            hold_area += area
            hold_cells += 1
            hold_masters[master.name] = hold_masters.get(master.name, 0) + 1

    share = 100.0 * hold_area / cell_area if cell_area else 0.0
    print(f"layout: {arguments.def_file}")
    print(f"hold cells: instances named {arguments.pattern}, the names that hold repair gives its buffers")
    for name, count in sorted(hold_masters.items(), key=lambda item: -item[1])[:8]:
        print(f"  {name:<28} {count:>6}")
    print(f"cells: {cells}, {cell_area:.1f} um2 (standard cells without taps, fill, decap, macros and spares)")
    print(f"spare cells: {spares}, {spare_area:.1f} um2, left out of the cell area")
    print(f"hold cells: {hold_cells}, {hold_area:.1f} um2")
    print(f"hold share: {share:.2f}% of the cell area, limit {arguments.limit:.0f}%")
    if spares:
        print(f"with the spares in the cell area: {100.0 * hold_area / (cell_area + spare_area):.2f}%")
    if arguments.before:
        earlier = layout_reader.read_def(arguments.before, sections=("COMPONENTS",))
        added = {}
        for component in layout.components.values():
            master = masters[component.master]
            if component.name in earlier.components or layout_reader.cell_kind(master) != "cell":
                continue
            group = "tie cells" if master.name.startswith("TIE") else re.sub(r"[_.]?\d.*$", "", component.name)
            count, area = added.get(group, (0, 0.0))
            added[group] = (count + 1, area + master.width * master.height)
        print(f"cells added since {arguments.before}, by name:")
        for group, (count, area) in sorted(added.items(), key=lambda item: -item[1][1])[:10]:
            print(f"  {group:<28} {count:>6} {area:>9.1f} um2 {100.0 * area / cell_area:6.2f}%")
    passed = cells > 0 and share < arguments.limit
    if arguments.expect_repair and hold_cells == 0:
        print("no hold cell found in a layout that has been through hold repair")
        passed = False
    print("hold buffer check: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    layout_reader.run_check("hold buffer check", main)
