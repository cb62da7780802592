#!/usr/bin/env python3
"""Tile edge pin check on the abstract, the tile layout and the top's tile row."""

import argparse
import re
from collections import defaultdict

import layout_reader

CLOCK_PINS = {"core_clk", "clk_rep_w_in", "clk_rep_w_out", "clk_rep_c_in", "clk_rep_c_out"}
OPPOSITE = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}
EPSILON = 1e-4


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def pair_faults(pins, width, source):
    """Faults of the east and west pins of one view, with the bus widths found."""
    faults = []
    widths = defaultdict(lambda: [0, 0])
    signal = {name: pin for name, pin in pins.items() if pin.use not in ("POWER", "GROUND")}
    for name, pin in sorted(signal.items()):
        side, _, rest = name.partition("_")
        if name in CLOCK_PINS:
            continue
        if side not in ("e", "w") or not rest:
            faults.append(f"{source}: {name} is neither an edge pin nor a clock pin")
            continue
        widths[bus(rest)][side == "w"] += 1
        if side == "w":
            continue
        partner = signal.get("w_" + rest)
        if partner is None:
            faults.append(f"{source}: {name} has no west partner")
            continue
        if OPPOSITE.get(pin.direction) != partner.direction:
            faults.append(f"{source}: {name} is {pin.direction or 'undirected'} and w_{rest} {partner.direction or 'undirected'}")
        if len(pin.shapes) != len(partner.shapes) or not pin.shapes:
            faults.append(f"{source}: {name} has {len(pin.shapes)} shapes and w_{rest} {len(partner.shapes)}")
            continue
        for east, west in zip(sorted(pin.shapes), sorted(partner.shapes)):
            layer, east_left, east_bottom, east_right, east_top = east
            west_layer, west_left, west_bottom, west_right, west_top = west
            if layer != west_layer:
                faults.append(f"{source}: {name} on {layer}, w_{rest} on {west_layer}")
            if abs(east_bottom - west_bottom) > EPSILON or abs(east_top - west_top) > EPSILON:
                faults.append(f"{source}: {name} at y {east_bottom:.3f} to {east_top:.3f}, "
                              f"w_{rest} at {west_bottom:.3f} to {west_top:.3f}")
            if abs((east_right - east_left) - (west_right - west_left)) > EPSILON:
                faults.append(f"{source}: {name} is {east_right - east_left:.3f} um deep, "
                              f"w_{rest} {west_right - west_left:.3f}")
            if abs(east_right - width) > EPSILON:
                faults.append(f"{source}: {name} ends at x {east_right:.3f}, short of the east edge {width:.3f}")
            if abs(west_left) > EPSILON:
                faults.append(f"{source}: w_{rest} starts at x {west_left:.3f}, not on the west edge")
    for name in sorted(signal):
        if name.startswith("w_") and "e_" + name[2:] not in signal:
            faults.append(f"{source}: {name} has no east partner")
    return faults, widths


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    for one, other in zip(sorted(first), sorted(second)):
        if one[0] != other[0] or any(abs(a - b) > EPSILON for a, b in zip(one[1:], other[1:])):
            return False
    return True


def tile_layout_faults(lef_pins, layout, width):
    """The tile layout's edge pins must be the abstract's."""
    faults = []
    for name, pin in sorted(lef_pins.items()):
        if not name.startswith(("e_", "w_")):
            continue
        placed = layout.pins.get(name)
        if placed is None:
            faults.append(f"tile layout: {name} is missing")
            continue
        if not same_shapes(placed.shapes, pin.shapes):
            faults.append(f"tile layout: {name} at {sorted(placed.shapes)}, abstract {sorted(pin.shapes)}")
        if placed.direction != pin.direction:
            faults.append(f"tile layout: {name} is {placed.direction}, abstract {pin.direction}")
    for name in sorted(layout.pins):
        if name.startswith(("e_", "w_")) and name not in lef_pins:
            faults.append(f"tile layout: {name} is not in the abstract")
    if abs(layout.die[2] - layout.die[0] - width) > EPSILON:
        faults.append(f"tile layout: die {layout.die[2] - layout.die[0]:.3f} um wide, abstract {width:.3f}")
    return faults


def row_faults(masters, layout, tile_name, tile_count):
    """Abutment of the tile row and the end strip in the top's layout."""
    faults = []
    notes = []
    tile = masters[tile_name]
    tiles = {}
    for component in layout.components.values():
        if component.master == tile_name:
            found = re.search(r"u_tile_(\d+)$", component.name)
            if found:
                tiles[int(found.group(1))] = component
    if sorted(tiles) != list(range(tile_count)):
        return [f"top: tiles found {sorted(tiles)}, expected 0 to {tile_count - 1}"], notes

    # Connections of each tile pin
    pin_nets = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net

    east_pins = sorted(name for name in tile.pins if name.startswith("e_"))
    for index in range(tile_count - 1):
        west_tile, east_tile = tiles[index], tiles[index + 1]
        if west_tile.status not in ("PLACED", "FIXED") or east_tile.status not in ("PLACED", "FIXED"):
            faults.append(f"top: {west_tile.name} or {east_tile.name} is not placed")
            continue
        met = 0
        for name in east_pins:
            partner = "w_" + name[2:]
            east_shapes = sorted(layout_reader.placed_shape(west_tile, tile, shape) for shape in tile.pins[name].shapes)
            west_shapes = sorted(layout_reader.placed_shape(east_tile, tile, shape) for shape in tile.pins[partner].shapes)
            if len(east_shapes) != len(west_shapes):
                faults.append(f"top: {west_tile.name}/{name} and {east_tile.name}/{partner} differ in shape count")
                continue
            coincide = True
            for east, west in zip(east_shapes, west_shapes):
                same_track = east[0] == west[0] and abs(east[2] - west[2]) < EPSILON and abs(east[4] - west[4]) < EPSILON
                touching = abs(east[3] - west[1]) < EPSILON
                if not (same_track and touching):
                    coincide = False
                    faults.append(f"top: {west_tile.name}/{name} {east} does not meet {east_tile.name}/{partner} {west}")
            net = pin_nets.get((west_tile.name, name))
            partner_net = pin_nets.get((east_tile.name, partner))
            if net is None or net != partner_net:
                coincide = False
                faults.append(f"top: {west_tile.name}/{name} on net {net}, {east_tile.name}/{partner} on {partner_net}")
            elif sorted(layout.nets[net]) != sorted([(west_tile.name, name), (east_tile.name, partner)]):
                coincide = False
                others = [f"{instance}/{pin}" for instance, pin in layout.nets[net]]
                faults.append(f"top: net {net} of {west_tile.name}/{name} also reaches {others}")
            met += coincide
        notes.append(f"{west_tile.name} to {east_tile.name}: {met} of {len(east_pins)} east pins meet their partners")

    # End strip
    last = tiles[tile_count - 1]
    last_box = layout_reader.placed_box(last, tile)
    core = layout_reader.core_box(layout, masters)
    strip = (last_box[2], core[1], core[2], last_box[3])
    notes.append(f"end strip: x {strip[0]:.3f} to {strip[2]:.3f} um, y {strip[1]:.3f} to {strip[3]:.3f} um")
    ties = 0
    for name in east_pins:
        if tile.pins[name].direction != "INPUT":
            continue
        net = pin_nets.get((last.name, name))
        if net is None:
            faults.append(f"top: {last.name}/{name} is not connected")
            continue
        others = [(instance, pin) for instance, pin in layout.nets[net] if (instance, pin) != (last.name, name)]
        if name == "e_scan_ret":
            if others != [(last.name, "e_scan_fwd")]:
                faults.append(f"top: {last.name}/e_scan_ret is on {net} with {others}, not looped to e_scan_fwd")
            continue
        drivers = [layout.components.get(instance) for instance, _ in others]
        tie_cells = [cell for cell in drivers if cell is not None and cell.master.startswith("TIELO")]
        if len(others) != 1 or len(tie_cells) != 1:
            faults.append(f"top: {last.name}/{name} is on {net} with {others}, not one low tie")
            continue
        cell = tie_cells[0]
        box = layout_reader.placed_box(cell, masters[cell.master])
        inside = box[0] >= strip[0] - EPSILON and box[2] <= strip[2] + EPSILON and \
            box[1] >= strip[1] - EPSILON and box[3] <= strip[3] + EPSILON
        if cell.status not in ("PLACED", "FIXED") or not inside:
            faults.append(f"top: tie {cell.name} of {last.name}/{name} at {box} is outside the end strip")
            continue
        ties += 1
    notes.append(f"{last.name}: {ties} east inputs tied low in the end strip, e_scan_fwd looped to e_scan_ret")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="tile abstract")
    parser.add_argument("--tile-def", help="tile layout")
    parser.add_argument("--top-def", help="top layout with the tile row")
    parser.add_argument("--top-lef", nargs="*", default=[], help="technology and cell LEFs for the top")
    parser.add_argument("--tile", default="gae_tile")
    parser.add_argument("--tiles", type=int, default=8)
    arguments = parser.parse_args()

    masters = layout_reader.read_lef([arguments.lef])
    if arguments.tile not in masters:
        print(f"{arguments.lef} has no macro {arguments.tile}")
        print("pin check: FAIL")
        return 1
    tile = masters[arguments.tile]
    faults, widths = pair_faults(tile.pins, tile.width, "abstract")
    print(f"abstract: {tile.width:.3f} x {tile.height:.3f} um, {len(tile.pins)} pins")
    print(f"{'pair':<16} {'east':>5} {'west':>5}")
    for name, (east, west) in sorted(widths.items()):
        print(f"{name:<16} {east:>5} {west:>5}")
        if east != west:
            faults.append(f"abstract: e_{name} has {east} bits, w_{name} {west}")

    if arguments.tile_def:
        layout = layout_reader.read_def(arguments.tile_def, sections=("PINS",))
        more, _ = pair_faults(layout.pins, layout.die[2], "tile layout")
        faults += more + tile_layout_faults(tile.pins, layout, tile.width)
        print(f"tile layout: {arguments.tile_def}, {len(layout.pins)} pins")

    if arguments.top_def:
        layout_reader.read_lef(arguments.top_lef, masters)
        layout = layout_reader.read_def(arguments.top_def, sections=("COMPONENTS", "NETS"))
        more, notes = row_faults(masters, layout, arguments.tile, arguments.tiles)
        faults += more
        print(f"top layout: {arguments.top_def}")
        for note in notes:
            print(note)

    for fault in faults[:40]:
        print(fault)
    if len(faults) > 40:
        print(f"... and {len(faults) - 40} more")
    print(f"mismatches: {len(faults)}")
    print("pin check: " + ("PASS" if not faults else "FAIL"))
    return 1 if faults else 0


if __name__ == "__main__":
    layout_reader.run_check("pin check", main)
