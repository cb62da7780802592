#!/usr/bin/env python3
"""Width of the channels without standard cells between macros and the core edge."""

import argparse

import layout_reader

EPSILON = 1e-4
DIRECTIONS = ("east", "west", "north", "south")


def face(box, direction):
    """The side of a box that looks in a direction: its coordinate and its span."""
    x1, y1, x2, y2 = box
    return {"east": (x2, (y1, y2)), "west": (x1, (y1, y2)),
            "north": (y2, (x1, x2)), "south": (y1, (x1, x2))}[direction]


def facing(box, direction):
    """The side of an obstacle that faces back, as seen from the given direction."""
    back = {"east": "west", "west": "east", "north": "south", "south": "north"}[direction]
    return face(box, back)


def channels(name, box, direction, obstacles, core):
    """Channel pieces in front of one side of a macro, each up to its nearest obstacle."""
    position, (low, high) = face(box, direction)
    outward = 1 if direction in ("east", "north") else -1
    edge = {"east": core[2], "west": core[0], "north": core[3], "south": core[1]}[direction]
    candidates = []
    for other, other_box in obstacles:
        if other == name:
            continue
        other_position, (other_low, other_high) = facing(other_box, direction)
        if (other_position - position) * outward < -EPSILON:
            continue
        start, end = max(low, other_low), min(high, other_high)
        if end - start > EPSILON:
            candidates.append((other, other_position, start, end))
    cuts = sorted({low, high} | {value for _, _, start, end in candidates for value in (start, end)})
    pieces = []
    for start, end in zip(cuts, cuts[1:]):
        if end - start <= EPSILON:
            continue
        nearest, nearest_position = "core edge", edge
        for other, other_position, other_start, other_end in candidates:
            if other_start <= start + EPSILON and other_end >= end - EPSILON and \
                    (other_position - nearest_position) * outward < 0:
                nearest, nearest_position = other, other_position
        gap = (nearest_position - position) * outward
        if pieces and pieces[-1][0] == nearest and abs(pieces[-1][1] - gap) < EPSILON and abs(pieces[-1][3] - start) < EPSILON:
            pieces[-1] = (nearest, gap, pieces[-1][2], end)
        else:
            pieces.append((nearest, gap, start, end))
    result = []
    for nearest, gap, start, end in pieces:
        if gap <= EPSILON:
            continue
        if direction in ("east", "west"):
            x1, x2 = sorted((position, position + outward * gap))
            rectangle = (x1, start, x2, end)
        else:
            y1, y2 = sorted((position, position + outward * gap))
            rectangle = (start, y1, end, y2)
        result.append((nearest, gap, rectangle))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=10.0, help="widest plain channel, um")
    arguments = parser.parse_args()

    masters = layout_reader.read_lef(arguments.lef)
    layout = layout_reader.read_def(arguments.def_file, sections=("COMPONENTS", "BLOCKAGES"))
    core = layout_reader.core_box(layout, masters)

    macros = []
    cells = []
    for component in layout.components.values():
        master = masters[component.master]
        kind = layout_reader.cell_kind(master)
        if component.status not in ("PLACED", "FIXED"):
            continue
        box = layout_reader.placed_box(component, master)
        if kind == "macro":
            macros.append((component.name, box))
        elif kind == "cell":
            cells.append(box)
    if not macros:
        print(f"{arguments.def_file} has no placed macro")
        print("channel check: FAIL")
        return 1

    # The notch and other keep-outs count as core edge
    blocked = [(f"blockage {index}", blockage["box"]) for index, blockage in enumerate(layout.blockages)
               if blockage["kind"] == "PLACEMENT"]
    obstacles = macros + blocked

    found = {}
    for name, box in macros:
        for direction in DIRECTIONS:
            for nearest, gap, rectangle in channels(name, box, direction, obstacles, core):
                key = tuple(round(value, 3) for value in rectangle)
                if key in found:
                    continue
                between = "core edge" if nearest.startswith("blockage") else nearest
                found[key] = (name, between, direction, gap, rectangle)

    faults = 0
    print(f"layout: {arguments.def_file}")
    print(f"{len(macros)} macros, {len(blocked)} placement blockages taken as core edge")
    print(f"{'from':<34} {'to':<34} {'side':<6} {'width_um':>9} {'length_um':>10} {'cells':>6}")
    widest_plain = 0.0
    for key, (name, between, direction, gap, rectangle) in sorted(found.items(), key=lambda item: -item[1][3]):
        inside = sum(1 for box in cells if layout_reader.overlap(box, rectangle))
        length = (rectangle[3] - rectangle[1]) if direction in ("east", "west") else (rectangle[2] - rectangle[0])
        plain = inside == 0
        if plain:
            widest_plain = max(widest_plain, gap)
        verdict = "plain, too wide" if plain and gap > arguments.limit + EPSILON else ("plain" if plain else "")
        faults += verdict == "plain, too wide"
        print(f"{name:<34} {between:<34} {direction:<6} {gap:>9.3f} {length:>10.3f} {inside:>6} {verdict}")
    print(f"channels: {len(found)}, widest plain channel {widest_plain:.3f} um, limit {arguments.limit:.1f} um")
    print(f"plain channels over the limit: {faults}")
    print("channel check: " + ("PASS" if faults == 0 else "FAIL"))
    return 1 if faults else 0


if __name__ == "__main__":
    layout_reader.run_check("channel check", main)
