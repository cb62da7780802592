#!/usr/bin/env python3
"""Map of a layout's spare-cell groups as an SVG picture: outline, macros, regions and each group.

Reads the final DEF and the LEFs of its cells and macros. Each group is drawn as a red square at the
middle of its cells, a group with a cell that an edit has taken (any input off the group's ties)
in blue. Fails if the DEF has no spare cell.
"""

import argparse
import re
import sys

import layout_reader


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_g")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    masters = layout_reader.read_lef(arguments.lef)
    layout = layout_reader.read_def(arguments.def_file, sections=("COMPONENTS", "NETS", "REGIONS"))
    pattern = re.compile(re.escape(arguments.prefix) + r"(\d+)_\w+$")

    ties = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if pattern.match(instance):
                ties.setdefault(instance, []).append((pin, net))

    groups, taken, macros = {}, set(), []
    for component in layout.components.values():
        master = masters[component.master]
        box = layout_reader.placed_box(component, master)
        if layout_reader.cell_kind(master) == "macro":
            macros.append((component.master, box))
        match = pattern.match(component.name)
        if not match:
            continue
        group = arguments.prefix + match.group(1)
        groups.setdefault(group, []).append(box)
        own = (f"{group}_low", f"{group}_high")
        for pin, net in ties.get(component.name, []):
            if master.pins.get(pin) and master.pins[pin].direction == "INPUT" and pin != "CLK" and net not in own:
                taken.add(group)
    if not groups:
        print(f"spare map: FAIL (no instance named {arguments.prefix}NN_* in {arguments.def_file})")
        return 1

    x0, y0, x1, y1 = layout.die
    scale = arguments.width / (x1 - x0)
    height = (y1 - y0) * scale

    def rect(box, fill, stroke, opacity=1.0, width=1.0):
        left, bottom, right, top = box
        return (f'<rect x="{(left - x0) * scale:.1f}" y="{height - (top - y0) * scale:.1f}" '
                f'width="{(right - left) * scale:.1f}" height="{(top - bottom) * scale:.1f}" fill="{fill}" '
                f'fill-opacity="{opacity}" stroke="{stroke}" stroke-width="{width}"/>')

    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.width}" height="{height:.0f}" '
             f'viewBox="0 0 {arguments.width} {height:.0f}">',
             f'<!-- written by scripts/spare_map.py from {arguments.def_file} -->',
             rect(layout.die, "#ffffff", "#000000", 1.0, 1.5)]
    for name, region in sorted(layout.regions.items()):
        for box in region["boxes"]:
            parts.append(rect(box, "#f2e6b3", "#c9a227", 0.6, 0.5))
    for master, box in macros:
        memory = master.startswith("fake")
        parts.append(rect(box, "#bdbdbd" if memory else "#b8cfe8", "#555555", 1.0, 0.7 if memory else 2.0))
    side = 3.0 / scale
    for group, boxes in sorted(groups.items()):
        middle_x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
        middle_y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        colour = "#1f4fd1" if group in taken else "#d62728"
        parts.append(rect((middle_x - side, middle_y - side, middle_x + side, middle_y + side), colour, colour))
    caption = arguments.title or f"{layout.design}: {len(groups)} spare groups"
    parts.append(f'<text x="8" y="18" font-family="sans-serif" font-size="14">{caption}; red: free, '
                 f'blue: taken by an edit; grey: memories; blue-grey: blocks; yellow: regions</text>')
    parts.append("</svg>")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(parts) + "\n")
    print(f"spare map: {len(groups)} groups, {len(taken)} with a taken cell, {len(macros)} macros -> {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
