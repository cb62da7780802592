#!/usr/bin/env python3
"""Tile timing views against the tile's abstract: pins, directions and the arcs the top relies on."""

import argparse
import fnmatch
import re
import sys

CLOCK = "core_clk"
# The scan enable is left free in the views, so it carries the shift arcs like a chain input.
CHAIN_INPUTS = ["w_act_*", "w_wgt_*", "e_res_*", "w_cfg_shift*", "w_pos*", "w_rst_n", "w_scan_fwd", "w_scan_en"]
CHAIN_OUTPUTS = ["e_act_*", "e_wgt_*", "w_res_*", "e_cfg_shift*", "e_pos*", "e_rst_n", "e_scan_fwd"]
REPEATERS = {"clk_rep_w_out": "clk_rep_w_in", "clk_rep_c_out": "clk_rep_c_in"}
FEEDTHROUGHS = {"w_scan_ret": "e_scan_ret", "e_scan_en": "w_scan_en"}
CLOCK_CHECKS = ("min_pulse_width", "minimum_period")
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def lef_pins(path):
    """Signal pins of the macro and their directions."""
    pins = {}
    name = None
    use = None
    direction = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) > 1:
                name, use, direction = words[1], "SIGNAL", None
            elif name and words[0] == "DIRECTION":
                direction = words[1]
            elif name and words[0] == "USE":
                use = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if use not in ("POWER", "GROUND"):
                    pins[name] = direction
                name = None
    return pins


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.finditer(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(path):
    """Liberty as nested groups: (type, name, attributes, children)."""
    with open(path) as handle:
        text = handle.read()
    root = ("root", "", {}, [])
    stack = [root]
    pending = []
    for match in tokens(text):
        word = match.group(0)
        if word == "{":
            if len(pending) < 1:
                raise ValueError(f"{path}: group without a name at offset {match.start()}")
            kind = pending[0]
            arguments = [part.strip('"') for part in pending[1:] if part not in "(),"]
            group = (kind, ",".join(arguments), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            pending = []
        elif word == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced braces at offset {match.start()}")
            stack.pop()
            pending = []
        elif word == ";":
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1][2][pending[0]] = " ".join(part.strip('"') for part in pending[2:])
            elif len(pending) >= 3 and pending[1] == "(":
                stack[-1][2][pending[0]] = ",".join(part.strip('"') for part in pending[2:] if part not in "(),")
            pending = []
        else:
            pending.append(word)
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open at the end")
    return root


def cell_pins(root, cell_name):
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    cells = [group for group in libraries[0][3] if group[0] == "cell" and group[1] == cell_name]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {cell_name}")
    pins = {}
    for group in cells[0][3]:
        if group[0] == "pin":
            pins[group[1]] = group
        elif group[0] == "bus":
            for pin in group[3]:
                if pin[0] == "pin":
                    pins[pin[1]] = pin
    return pins


def arcs(pin):
    """(related pin, timing type, tables with numbers) of each timing group."""
    found = []
    for group in pin[3]:
        if group[0] != "timing":
            continue
        tables = {table[0] for table in group[3]
                  if re.search(r"\d", table[2].get("values", ""))}
        found.append((group[2].get("related_pin", ""), group[2].get("timing_type", "combinational"), tables))
    return found


def has_arc(pin, related, types, tables):
    return any(arc[0] == related and arc[1] in types and all(table in arc[2] for table in tables)
               for arc in arcs(pin))


def check(lef, liberty, cell):
    faults = []
    signal = lef_pins(lef)
    pins = cell_pins(parse(liberty), cell)
    counts = {"inputs": 0, "outputs": 0, "repeaters": 0, "feedthroughs": 0}
    for name, direction in sorted(signal.items()):
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name}: not in the view")
            continue
        if pin[2].get("direction", "").upper() != (direction or "").upper():
            faults.append(f"{name}: {pin[2].get('direction', 'no direction')} in the view, {direction} in the abstract")
        if matches(name, CHAIN_INPUTS):
            counts["inputs"] += 1
            for kind in ("setup_rising", "hold_rising"):
                if not has_arc(pin, CLOCK, {kind}, CHECK_TABLES):
                    faults.append(f"{name}: no {kind} arc to {CLOCK} with rise and fall tables")
        elif matches(name, CHAIN_OUTPUTS):
            counts["outputs"] += 1
            if not has_arc(pin, CLOCK, {"rising_edge"}, DELAY_TABLES):
                faults.append(f"{name}: no clock-to-output arc from {CLOCK} with rise and fall tables")
        elif name in REPEATERS:
            counts["repeaters"] += 1
            if not has_arc(pin, REPEATERS[name], {"combinational", "combinational_rise", "combinational_fall"}, DELAY_TABLES):
                faults.append(f"{name}: no arc from {REPEATERS[name]}")
        elif name in FEEDTHROUGHS:
            counts["feedthroughs"] += 1
            if not has_arc(pin, FEEDTHROUGHS[name], {"combinational"}, DELAY_TABLES):
                faults.append(f"{name}: no arc from {FEEDTHROUGHS[name]}")
    for name in sorted(set(pins) - set(signal)):
        if name not in ("VDD", "VSS"):
            faults.append(f"{name}: in the view but not in the abstract")
    clock = pins.get(CLOCK)
    if clock is not None and clock[2].get("clock", "").lower() != "true":
        faults.append(f"{CLOCK}: not marked as a clock")
    if clock is not None:
        for kind in CLOCK_CHECKS:
            if not any(arc[1] == kind for arc in arcs(clock)):
                faults.append(f"{CLOCK}: no {kind} check")
    return faults, counts, len(signal)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True, action="append", help="one view a corner")
    parser.add_argument("--cell", default="gae_tile")
    arguments = parser.parse_args()

    failed = 0
    for liberty in arguments.lib:
        try:
            faults, counts, total = check(arguments.lef, liberty, arguments.cell)
        except (OSError, ValueError) as error:
            faults, counts, total = [f"cannot read: {error}"], {}, 0
        print(f"{liberty}: {total} signal pins of the abstract; " +
              ", ".join(f"{count} {kind}" for kind, count in counts.items()))
        expected = {"repeaters": len(REPEATERS), "feedthroughs": len(FEEDTHROUGHS)}
        for kind, count in expected.items():
            if counts.get(kind, 0) != count:
                faults.append(f"{counts.get(kind, 0)} {kind} found, {count} expected")
        if counts and (counts["inputs"] == 0 or counts["outputs"] == 0):
            faults.append("no chain inputs or outputs found")
        for fault in faults[:20]:
            print(f"  FAIL {fault}")
        if len(faults) > 20:
            print(f"  ... {len(faults) - 20} more")
        print(f"  {len(faults)} faults")
        failed += bool(faults)
    print(f"liberty check: {'PASS' if not failed else f'FAIL, {failed} of {len(arguments.lib)} views'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
