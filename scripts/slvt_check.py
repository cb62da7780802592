#!/usr/bin/env python3
"""Share of super-low-threshold cells, by count."""

import argparse
import re

import layout_reader


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=32.0, help="percent of the cells")
    arguments = parser.parse_args()

    masters = layout_reader.read_lef(arguments.lef)
    layout = layout_reader.read_def(arguments.def_file, sections=("COMPONENTS",))
    flavours = {"R": 0, "L": 0, "SL": 0, "other": 0}
    for component in layout.components.values():
        master = masters[component.master]
        if layout_reader.cell_kind(master) != "cell":
            continue
        found = re.search(r"_ASAP7_75t_(R|L|SL)$", master.name)
        flavours[found.group(1) if found else "other"] += 1

    cells = sum(flavours.values())
    share = 100.0 * flavours["SL"] / cells if cells else 0.0
    print(f"layout: {arguments.def_file}")
    print(f"cells: {cells} (standard cells without taps, fill, decap and macros)")
    for flavour in ("R", "L", "SL", "other"):
        print(f"  {flavour:<6} {flavours[flavour]:>7} {100.0 * flavours[flavour] / max(cells, 1):6.1f}%")
    print(f"SLVT share: {share:.1f}% of the cells, limit {arguments.limit:.0f}%")
    passed = cells > 0 and share <= arguments.limit
    print("SLVT check: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    layout_reader.run_check("SLVT check", main)
