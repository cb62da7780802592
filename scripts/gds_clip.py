#!/usr/bin/env python3
"""Flat clip of a GDS's top cell over a box in um, with an optional planted shape, for running the kit's deck on one place."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--plant", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="add this box to the clip, to see that the deck flags it")
    parser.add_argument("--plant-layer", default="40/0", help="layer/datatype of the planted box (M4)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("gds_clip: %s has %d top cells" % (args.gds, len(tops)))
    top = tops[0]
    area = db.DBox(*args.box)
    if not top.dbbox().overlaps(area):
        sys.exit("gds_clip: box %s misses %s %s" % (area, top.name, top.dbbox()))

    clip = layout.cell(layout.clip(top.cell_index(), area))
    clip.flatten(True)
    clip.name = top.name + "_clip"

    if args.plant:
        number, datatype = map(int, args.plant_layer.split("/"))
        layer = layout.find_layer(db.LayerInfo(number, datatype))
        if layer is None:
            sys.exit("gds_clip: no layer %s in %s" % (args.plant_layer, args.gds))
        clip.shapes(layer).insert(db.DBox(*args.plant))

    shapes = sum(clip.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes == 0:
        sys.exit("gds_clip: the clip is empty")
    options = db.SaveLayoutOptions()
    options.clear_cells()
    options.add_cell(clip.cell_index())
    layout.write(args.out, options)
    print("%s: %s of %s, %d shapes%s" % (args.out, area, top.name, shapes,
                                          ", planted %s on %s" % (db.DBox(*args.plant), args.plant_layer) if args.plant else ""))


if __name__ == "__main__":
    main()
