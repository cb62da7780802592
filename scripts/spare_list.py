#!/usr/bin/env python3
"""List of a layout's spare cells: group, name, cell, place, and whether an edit has taken each."""

import argparse
import re
from pathlib import Path

import layout_reader


def pin_directions(masters):
    return {name: {pin.name: pin.direction for pin in master.pins.values()} for name, master in masters.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_g", help="instance names of the spare groups")
    parser.add_argument("--tile", default="gae_tile",
                        help="hardened block of a top level; the reach is then measured over the leg, west of its row")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    masters = layout_reader.read_lef(arguments.lef)
    directions = pin_directions(masters)
    layout = layout_reader.read_def(arguments.def_file, sections=("COMPONENTS", "NETS"))
    name_pattern = re.compile(re.escape(arguments.prefix) + r"(\d+)_(\w+)$")

    # Pins of every spare, with the nets on them
    pins = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if name_pattern.match(instance):
                pins.setdefault(instance, []).append((pin, net, len(connections)))

    rows = []
    groups = {}
    for component in layout.components.values():
        match = name_pattern.match(component.name)
        if not match:
            continue
        group = arguments.prefix + match.group(1)
        master = masters[component.master]
        box = layout_reader.placed_box(component, master)
        taken = []
        for pin, net, size in pins.get(component.name, []):
            direction = directions[component.master].get(pin, "")
            own_tie = net in (f"{group}_low", f"{group}_high")
            if direction == "OUTPUT" and size > 1 and not own_tie:
                taken.append(pin)
            elif direction == "INPUT" and pin != "CLK" and not own_tie:
                taken.append(pin)
        tie = component.name.startswith(f"{group}_tie")
        state = "tie" if tie else ("taken " + ",".join(sorted(taken)) if taken else "free")
        rows.append((group, component.name, component.master, box[0], box[1], component.orient, state))
        groups.setdefault(group, []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    if not rows:
        print(f"no instance named {arguments.prefix}NN_* in {arguments.def_file}")
        print("spare list: FAIL")
        return 1

    # Reach: distance from each placed cell to the middle of the nearest group
    row_west = min((component.x for component in layout.components.values() if component.master == arguments.tile),
                   default=float("inf"))
    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells)) for cells in groups.values()]
    distances = []
    for component in layout.components.values():
        master = masters[component.master]
        if layout_reader.cell_kind(master) != "cell" or name_pattern.match(component.name) or component.x >= row_west:
            continue
        x, y = component.x + master.width / 2, component.y + master.height / 2
        distances.append(min(abs(x - cx) + abs(y - cy) for cx, cy in centres))
    distances.sort()

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as stream:
        stream.write(f"# Spare cells of {layout.design}, written by scripts/spare_list.py from {arguments.def_file}\n")
        stream.write("group\tinstance\tcell\tx_um\ty_um\torient\tstate\n")
        for row in sorted(rows):
            stream.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]:.3f}\t{row[4]:.3f}\t{row[5]}\t{row[6]}\n")

    spares = [row for row in rows if row[6] != "tie"]
    taken = [row for row in spares if row[6].startswith("taken")]
    kinds = {}
    for row in spares:
        kind = re.sub(r"_ASAP7_75t_\w+$", "", row[2])
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"layout: {arguments.def_file}")
    print(f"spare groups: {len(groups)}, {len(spares)} spare cells and {len(rows) - len(spares)} ties")
    print("cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    print(f"taken by an edit: {len(taken)}" + "".join(f"\n  {row[1]} {row[6]}" for row in taken))
    if distances:
        print(f"reach from {len(distances)} cells to the nearest group's middle: mean {sum(distances) / len(distances):.1f} um, "
              f"95% within {distances[int(0.95 * (len(distances) - 1))]:.1f} um, all within {distances[-1]:.1f} um")
    print(f"list: {out}")
    print("spare list: PASS")
    return 0


if __name__ == "__main__":
    layout_reader.run_check("spare list", main)
