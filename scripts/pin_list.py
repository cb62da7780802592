#!/usr/bin/env python3
"""A block's abstract as a list of its outline and pins, and the comparison of a built abstract with such a list."""

import argparse
import hashlib
import os
import re
import sys
from collections import Counter
from dataclasses import dataclass, field
from decimal import ROUND_HALF_UP, Decimal, InvalidOperation

DBU = 1000
SHOW = 20


class LefError(Exception):
    pass


@dataclass
class Pin:
    direction: str = "-"
    use: str = "-"
    ports: tuple = ()


@dataclass
class Abstract:
    name: str = ""
    kind: str = "-"
    foreign: tuple = ()
    origin: tuple = (0, 0)
    size: tuple = ()
    outline: list = field(default_factory=list)
    pins: dict = field(default_factory=dict)

    def header(self):
        return (self.name, self.kind, self.foreign, self.origin, self.size)


def microns(dbu):
    return f"{Decimal(dbu) / DBU:.3f}"


def box_text(box):
    return " ".join(microns(value) for value in box)


def shape_text(shape):
    return f"{shape[0]} {box_text(shape[1:])}"


# Reading the LEF

def tokens(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            for token in re.findall(r";|[^\s;]+", line.split("#", 1)[0]):
                yield number, token


class Reader:
    def __init__(self, path):
        self.path = os.path.basename(path)
        self.stream = tokens(path)
        self.line = 0

    def next(self, context):
        try:
            self.line, token = next(self.stream)
        except StopIteration:
            raise LefError(f"{self.path}: the file ends inside {context}")
        return token

    def statement(self, context):
        words = []
        while (token := self.next(context)) != ";":
            words.append(token)
        return words

    def fail(self, text):
        raise LefError(f"{self.path}:{self.line}: {text}")

    def number(self, word):
        try:
            return Decimal(word)
        except InvalidOperation:
            self.fail(f"'{word}' is not a number")

    def dbu(self, word):
        return int((self.number(word) * DBU).to_integral_value(rounding=ROUND_HALF_UP))


def read_shapes(reader, context, keep):
    """LAYER and RECT statements up to the block's END, as (layer, x1, y1, x2, y2) with the corners ordered."""
    shapes, layer = [], None
    while True:
        keyword = reader.next(context)
        if keyword == "END":
            return shapes
        words = reader.statement(context)
        if keyword == "LAYER" and len(words) == 1:
            layer = words[0]
        elif keyword == "RECT" and len(words) == 4:
            if layer is None:
                reader.fail(f"RECT before any LAYER in {context}")
            x1, y1, x2, y2 = (reader.dbu(word) for word in words)
            if keep(layer):
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            reader.fail(f"statement '{' '.join([keyword] + words)}' inside {context} not understood")


def read_pin(reader, name):
    pin, ports, seen = Pin(), [], set()
    context = f"PIN {name}"
    while True:
        keyword = reader.next(context)
        if keyword == "END":
            if reader.next(context) != name:
                reader.fail(f"{context} does not end with END {name}")
            pin.ports = tuple(sorted(ports))
            return pin
        if keyword == "PORT":
            shapes = read_shapes(reader, f"a PORT of {context}", lambda layer: True)
            if not shapes:
                reader.fail(f"a PORT of {context} without shapes")
            ports.append(tuple(sorted(shapes)))
            continue
        words = reader.statement(context)
        if keyword in ("DIRECTION", "USE") and words and keyword not in seen:
            seen.add(keyword)
            setattr(pin, keyword.lower(), " ".join(words))
        else:
            reader.fail(f"statement '{' '.join([keyword] + words)}' inside {context} not understood")


def read_macro(reader, abstract):
    context = f"MACRO {abstract.name}"
    while True:
        keyword = reader.next(context)
        if keyword == "END":
            if reader.next(context) != abstract.name:
                reader.fail(f"{context} does not end with END {abstract.name}")
            return
        if keyword == "PIN":
            name = reader.next(context)
            if name in abstract.pins:
                reader.fail(f"PIN {name} given twice")
            abstract.pins[name] = read_pin(reader, name)
            continue
        if keyword == "OBS":
            # Only the OVERLAP shapes belong to the outline; the other obstructions are read but not listed.
            abstract.outline += read_shapes(reader, f"OBS of {context}", lambda layer: layer == "OVERLAP")
            continue
        words = reader.statement(context)
        if keyword == "CLASS" and words:
            abstract.kind = " ".join(words)
        elif keyword == "FOREIGN" and len(words) in (1, 3, 4):
            point = tuple(reader.dbu(word) for word in words[1:3]) or (0, 0)
            abstract.foreign = (words[0],) + point + (words[3] if len(words) == 4 else "N",)
        elif keyword == "ORIGIN" and len(words) == 2:
            abstract.origin = tuple(reader.dbu(word) for word in words)
        elif keyword == "SIZE" and len(words) == 3 and words[1] == "BY":
            abstract.size = (reader.dbu(words[0]), reader.dbu(words[2]))
        else:
            reader.fail(f"statement '{' '.join([keyword] + words)}' inside {context} not understood")


def read_lef(path):
    reader = Reader(path)
    macros = []
    for reader.line, keyword in reader.stream:
        if keyword == "MACRO":
            abstract = Abstract(name=reader.next("MACRO"))
            read_macro(reader, abstract)
            macros.append(abstract)
        elif keyword == "UNITS":
            while (word := reader.next("UNITS")) != "END":
                words = reader.statement("UNITS")
                if word == "DATABASE" and words[:1] == ["MICRONS"] and len(words) == 2:
                    if reader.number(words[1]) != DBU:
                        reader.fail(f"DATABASE MICRONS {words[1]}, the lists are in 1/{DBU} um")
                else:
                    reader.fail(f"statement '{' '.join([word] + words)}' inside UNITS not understood")
            reader.next("UNITS")
        elif keyword == "END":
            if reader.next("END LIBRARY") != "LIBRARY":
                reader.fail("END outside a block")
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            reader.statement(keyword)
        else:
            reader.fail(f"statement '{keyword}' outside MACRO not understood")
    if len(macros) != 1:
        raise LefError(f"{reader.path}: {len(macros)} MACROs, a block's abstract has exactly one")
    abstract = macros[0]
    if not abstract.size:
        raise LefError(f"{reader.path}: MACRO {abstract.name} has no SIZE")
    if not abstract.foreign:
        abstract.foreign = ("-", 0, 0, "-")
    abstract.outline.sort()
    return abstract


def read_abstract(path, twin):
    """The abstract, with the OVERLAP shapes of its twin; the twin must hold the same macro and pins."""
    abstract = read_lef(path)
    if twin is None:
        return abstract
    other = read_lef(twin)
    if other.header() != abstract.header():
        raise LefError(f"the twin {os.path.basename(twin)} differs from {os.path.basename(path)} in its macro, class, origin or size")
    changed = sorted(name for name in abstract.pins.keys() | other.pins.keys() if abstract.pins.get(name) != other.pins.get(name))
    if changed:
        raise LefError(f"the twin {os.path.basename(twin)} differs from {os.path.basename(path)} in {len(changed)} "
                       f"pin{'s' if len(changed) > 1 else ''} (first {changed[0]})")
    if not other.outline:
        raise LefError(f"the twin {os.path.basename(twin)} has no OVERLAP shapes")
    abstract.outline = sorted(abstract.outline + other.outline)
    return abstract


# The list

def records(abstract):
    name, kind, foreign, origin, size = abstract.header()
    rows = [["macro", name, kind],
            ["foreign", foreign[0], microns(foreign[1]), microns(foreign[2]), foreign[3]],
            ["origin", microns(origin[0]), microns(origin[1])],
            ["size", microns(size[0]), microns(size[1])]]
    rows += [["outline", shape[0]] + box_text(shape[1:]).split() for shape in abstract.outline]
    for pin_name in sorted(abstract.pins):
        pin = abstract.pins[pin_name]
        rows.append(["pin", pin_name, pin.direction, pin.use])
        for number, port in enumerate(pin.ports, 1):
            rows += [["shape", pin_name, str(number), shape[0]] + box_text(shape[1:]).split() for shape in port]
    return rows


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def write_list(arguments):
    try:
        abstract = read_abstract(arguments.lef, arguments.twin)
    except (OSError, LefError) as error:
        print(f"pin list: FAIL, {error}")
        return 1
    sources = f"{os.path.basename(arguments.lef)} (sha256 {digest(arguments.lef)})"
    if arguments.twin:
        sources += f" and its twin {os.path.basename(arguments.twin)} (sha256 {digest(arguments.twin)})"
    with open(arguments.out + ".new", "w") as out:
        out.write(f"# Generated by scripts/pin_list.py from release {arguments.release}'s abstract {sources}; do not edit\n")
        for row in records(abstract):
            out.write("\t".join(row) + "\n")
    os.replace(arguments.out + ".new", arguments.out)
    shapes = sum(len(port) for pin in abstract.pins.values() for port in pin.ports)
    print(f"pin list: {abstract.name}, {len(abstract.pins)} pins, {shapes} shapes, {len(abstract.outline)} outline shapes, "
          f"written to {arguments.out}")
    return 0


def listed(value):
    dbu = Decimal(value) * DBU
    if dbu != dbu.to_integral_value():
        raise ValueError(f"{value} is not on the {1 / DBU} um grid")
    return int(dbu)


def read_list(path):
    """The abstract that a list describes, and the release that the list names."""
    abstract = Abstract()
    ports = {}
    with open(path) as listing:
        first = listing.readline()
        found = re.match(r"# Generated by scripts/pin_list\.py from release (\S+)'s abstract ", first)
        if not found:
            raise LefError(f"{path}: line 1 does not say that scripts/pin_list.py wrote the list")
        width = {"macro": 3, "foreign": 5, "origin": 3, "size": 3, "outline": 6, "pin": 4, "shape": 8}
        for number, line in enumerate(listing, 2):
            row = line.rstrip("\n").split("\t")
            try:
                if width.get(row[0]) != len(row):
                    raise ValueError("not a record")
                values = [listed(value) for value in row[-4:]] if row[0] in ("outline", "shape") else []
                if row[0] == "macro":
                    abstract.name, abstract.kind = row[1:]
                elif row[0] == "foreign":
                    abstract.foreign = (row[1], listed(row[2]), listed(row[3]), row[4])
                elif row[0] in ("origin", "size"):
                    setattr(abstract, row[0], tuple(listed(value) for value in row[1:]))
                elif row[0] == "outline":
                    abstract.outline.append((row[1], *values))
                elif row[0] == "pin":
                    if row[1] in abstract.pins:
                        raise ValueError("pin listed twice")
                    abstract.pins[row[1]] = Pin(direction=row[2], use=row[3])
                    ports[row[1]] = {}
                else:
                    if row[1] not in ports:
                        raise ValueError("shape of a pin not listed before it")
                    ports[row[1]].setdefault(int(row[2]), []).append((row[3], *values))
            except (ValueError, InvalidOperation) as error:
                raise LefError(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    if not abstract.name or not abstract.size:
        raise LefError(f"{path}: no macro or size record")
    for name, pin in abstract.pins.items():
        pin.ports = tuple(sorted(tuple(sorted(shapes)) for shapes in ports[name].values()))
    abstract.outline.sort()
    return abstract, found.group(1)


# The comparison

def shift(reference, built):
    """The move (dx, dy) that takes every shape of the reference onto the built ones, if there is one."""
    if len(reference) != len(built) or any(old[0] != new[0] for old, new in zip(reference, built)):
        return None
    moves = {tuple(new[index] - old[index] for index in range(1, 5)) for old, new in zip(reference, built)}
    if len(moves) != 1:
        return None
    dx, dy, dx_top, dy_top = moves.pop()
    return (dx, dy) if (dx, dy) == (dx_top, dy_top) else None


def differences(reference, built, release):
    found = {"outline": [], "pin set": [], "direction": [], "use": [], "shapes": []}
    theirs, ours = f"in release {release}", "in the build"

    # Outline
    labels = ("macro", "class", "foreign", "origin", "size")
    formats = (str, str, lambda value: f"{value[0]} {microns(value[1])} {microns(value[2])} {value[3]}",
               box_text, lambda value: f"{microns(value[0])} x {microns(value[1])}")
    for label, show, old, new in zip(labels, formats, reference.header(), built.header()):
        if old != new:
            found["outline"].append(f"outline: {label} {show(old)} {theirs}, {show(new)} {ours}")
    old_outline, new_outline = Counter(reference.outline), Counter(built.outline)
    for shape in sorted((old_outline - new_outline).elements()):
        found["outline"].append(f"outline: {shape_text(shape)} {theirs} only")
    for shape in sorted((new_outline - old_outline).elements()):
        found["outline"].append(f"outline: {shape_text(shape)} {ours} only")

    # Pins
    for name in sorted(reference.pins.keys() - built.pins.keys()):
        pin = reference.pins[name]
        first = shape_text(pin.ports[0][0]) if pin.ports and pin.ports[0] else "no shapes"
        found["pin set"].append(f"pin dropped: {name} is {theirs} only ({pin.direction} {pin.use}, {first})")
    for name in sorted(built.pins.keys() - reference.pins.keys()):
        found["pin set"].append(f"pin added: {name} is {ours} only")
    for name in sorted(reference.pins.keys() & built.pins.keys()):
        old, new = reference.pins[name], built.pins[name]
        if old.direction != new.direction:
            found["direction"].append(f"direction of {name}: {old.direction} {theirs}, {new.direction} {ours}")
        if old.use != new.use:
            found["use"].append(f"use of {name}: {old.use} {theirs}, {new.use} {ours}")
        if old.ports == new.ports:
            continue
        old_shapes = sorted(shape for port in old.ports for shape in port)
        new_shapes = sorted(shape for port in new.ports for shape in port)
        move = shift(old_shapes, new_shapes)
        if old_shapes == new_shapes:
            found["shapes"].append(f"shapes of {name}: the same shapes, in {len(old.ports)} port{'s' if len(old.ports) != 1 else ''} "
                                   f"{theirs} and {len(new.ports)} {ours}")
        elif move:
            found["shapes"].append(f"shapes of {name}: moved by {microns(move[0])}, {microns(move[1])} um "
                                   f"({shape_text(old_shapes[0])} {theirs}, {shape_text(new_shapes[0])} {ours})")
        else:
            lost = sorted((Counter(old_shapes) - Counter(new_shapes)).elements())
            gained = sorted((Counter(new_shapes) - Counter(old_shapes)).elements())
            text = [f"{len(lost)} {theirs} only" + (f" (first {shape_text(lost[0])})" if lost else ""),
                    f"{len(gained)} {ours} only" + (f" (first {shape_text(gained[0])})" if gained else "")]
            found["shapes"].append(f"shapes of {name}: " + ", ".join(text))
    return found


def compare(arguments):
    try:
        reference, release = read_list(arguments.reference)
        built = read_abstract(arguments.lef, arguments.twin)
    except (OSError, LefError) as error:
        print(f"pin comparison: FAIL, {error}")
        return 1
    found = differences(reference, built, release)
    total = sum(len(lines) for lines in found.values())
    if total:
        counts = ", ".join(f"{kind} {len(lines)}" for kind, lines in found.items())
        print(f"pin comparison: FAIL, {built.name} against release {release}: {total} difference{'s' if total > 1 else ''} ({counts})")
        lines = [line for kind in found.values() for line in kind]
        for line in lines[:SHOW]:
            print(f"  {line}")
        if len(lines) > SHOW:
            print(f"  ... {len(lines) - SHOW} more")
        return 1
    ports = sum(len(pin.ports) for pin in built.pins.values())
    shapes = sum(len(port) for pin in built.pins.values() for port in pin.ports)
    twin = f" (and its twin {os.path.basename(arguments.twin)}, with the same pins)" if arguments.twin else ""
    print(f"pin comparison: PASS, {os.path.basename(arguments.lef)}{twin} equals release {release}'s list: "
          f"size {microns(built.size[0])} x {microns(built.size[1])} um, origin {box_text(built.origin)}, {len(built.outline)} outline shapes, "
          f"{len(built.pins)} pins with their direction and use, {ports} ports, {shapes} shapes")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("list", help="write the list of an abstract")
    writer.add_argument("--lef", required=True)
    writer.add_argument("--twin", help="the abstract's twin, whose OVERLAP shapes give the outline")
    writer.add_argument("--release", required=True, help="release that the abstract belongs to")
    writer.add_argument("--out", required=True)
    checker = commands.add_parser("compare", help="compare a built abstract with a list")
    checker.add_argument("--lef", required=True)
    checker.add_argument("--twin")
    checker.add_argument("--reference", required=True)
    arguments = parser.parse_args()
    return write_list(arguments) if arguments.command == "list" else compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
