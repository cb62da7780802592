#!/usr/bin/env python3
"""Rules of a KLayout DRC report that fire within a reach of each of the router's markers."""

import argparse
import re
import sys

import klayout.db as db
import klayout.rdb as rdb


def gap(a, b):
    dx = max(a.left - b.right, b.left - a.right, 0)
    dy = max(a.bottom - b.top, b.bottom - a.top, 0)
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lyrdb", help="the deck's report")
    parser.add_argument("markers", help="the router's marker report")
    parser.add_argument("--reach", type=float, default=0.5, help="um")
    parser.add_argument("--layers", default="M3,V3,M4", help="rule prefixes to list one by one")
    args = parser.parse_args()

    text = open(args.markers).read()
    places = re.findall(r"srcs: (.+?)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if not places or len(places) != text.count("violation type:"):
        sys.exit("deck_near: %d markers parsed of %d in %s" % (len(places), text.count("violation type:"), args.markers))

    report = rdb.ReportDatabase("")
    report.load(args.lyrdb)
    names = {category.rdb_id(): category.name() for category in report.each_category()}
    if not names:
        sys.exit("deck_near: no rule in %s" % args.lyrdb)
    found = []
    for item in report.each_item():
        for value in item.each_value():
            shape = next((getattr(value, kind)() for kind in ("edge_pair", "polygon", "edge", "box") if getattr(value, "is_" + kind)()), None)
            if shape is None:
                sys.exit("deck_near: a marker of %s has no geometry" % names[item.category_id()])
            found.append((names[item.category_id()], shape.bbox()))
    print("%s: %d rules, %d markers" % (args.lyrdb, len(names), len(found)))

    prefixes = tuple(prefix + "." for prefix in args.layers.split(","))
    for number, (sources, *box) in enumerate(places, 1):
        place = db.DBox(*map(float, box))
        near = [(rule, shape, gap(shape, place)) for rule, shape in found if gap(shape, place) <= args.reach]
        listed = [entry for entry in near if entry[0].startswith(prefixes)]
        nets = ",".join(re.findall(r"net:(\S+)", sources))
        print("%d %s %s: within %.2f um %s; %s: %d" % (number, nets, place, args.reach,
                                                       ", ".join(sorted({rule for rule, _, _ in near})) or "none",
                                                       "/".join(args.layers.split(",")), len(listed)))
        for rule, shape, distance in listed:
            print("    %s %s at %.3f um" % (rule, shape, distance))


if __name__ == "__main__":
    main()
