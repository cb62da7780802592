#!/usr/bin/env python3
"""Timing views against their abstract: pins, directions and the arcs that the next level relies on.

The tile's views are held to what the top reads from them, the top's to what the chip reads.
"""

import argparse
import fnmatch
import re
import sys
import tomllib

CLOCK = "core_clk"
# The scan enable is left free in the views, so it carries the shift arcs like a chain input.
CHAIN_INPUTS = ["w_act_*", "w_wgt_*", "e_res_*", "w_cfg_shift*", "w_pos*", "w_rst_n", "w_scan_fwd", "w_scan_en"]
CHAIN_OUTPUTS = ["e_act_*", "e_wgt_*", "w_res_*", "e_cfg_shift*", "e_pos*", "e_rst_n", "e_scan_fwd"]
REPEATERS = {"clk_rep_w_out": "clk_rep_w_in", "clk_rep_c_out": "clk_rep_c_in"}
FEEDTHROUGHS = {"w_scan_ret": "e_scan_ret", "e_scan_en": "w_scan_en"}
CLOCK_CHECKS = ("min_pulse_width", "minimum_period")
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")

# Top: the clock of each port group, the resets with the outputs that they force low, and the
# scan enable, which each mode holds by case analysis, so that its view has no arc on it.
TOP_CLOCKS = ("core_clk", "cfg_clk")
TOP_INPUTS = {"core_clk": ["m_axi_*", "scan_in"], "cfg_clk": ["s_axil_*"]}
TOP_OUTPUTS = {"core_clk": ["m_axi_*"], "cfg_clk": ["s_axil_*", "irq"]}
TOP_SCAN_OUTPUTS = ["scan_out"]
TOP_RESETS = {"core_rst_n": ("core_clk", ["m_axi_*valid", "m_axi_*ready"]),
              "cfg_rst_n": ("cfg_clk", ["s_axil_*valid", "s_axil_*ready", "irq"])}
TOP_MODE_INPUTS = ["scan_en"]
TOP_MODES = ("func", "shift")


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
    """(related pin, timing type, tables with numbers, early) of each timing group.

    The layout tool's writer keeps the early times of a delay arc in a second group with an sdf_cond.
    """
    found = []
    for group in pin[3]:
        if group[0] != "timing":
            continue
        tables = {table[0] for table in group[3]
                  if re.search(r"\d", table[2].get("values", ""))}
        found.append((group[2].get("related_pin", ""), group[2].get("timing_type", "combinational"), tables,
                      "sdf_cond" in group[2]))
    return found


def has_arc(pin, related, types, tables, early=None):
    return any(arc[0] == related and arc[1] in types and all(table in arc[2] for table in tables)
               and (early is None or arc[3] == early) for arc in arcs(pin))


def library_name(root):
    libraries = [group for group in root[3] if group[0] == "library"]
    return libraries[0][1] if len(libraries) == 1 else ""


def check_tile(lef, liberty, cell, allowed):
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
    expected = {"repeaters": len(REPEATERS), "feedthroughs": len(FEEDTHROUGHS)}
    for kind, count in expected.items():
        if counts.get(kind, 0) != count:
            faults.append(f"{counts.get(kind, 0)} {kind} found, {count} expected")
    if counts["inputs"] == 0 or counts["outputs"] == 0:
        faults.append("no chain inputs or outputs found")
    return faults, counts, len(signal), []


def read_allowed(path):
    """Ports that sign-off's [[allow]] entries let go without arcs, by kind: {name: kind}."""
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get("allow", [])
    allowed = {}
    for entry in entries:
        if entry.get("what") in ("constant_output", "unread_input"):
            for name in entry.get("names", []):
                allowed[name] = entry["what"]
    return allowed


def allowance(name, allowed):
    """The [[allow]] kind that covers a port, naming it or its whole bus."""
    bus = re.sub(r"\[\d+\]$", "", name)
    return allowed.get(name) or allowed.get(bus)


def check_top(lef, liberty, cell, allowed):
    faults = []
    notes = []
    signal = lef_pins(lef)
    root = parse(liberty)
    pins = cell_pins(root, cell)
    match = re.search(r"_(func|shift)$", library_name(root))
    if not match:
        faults.append(f"library {library_name(root) or '(none)'}: its name gives no mode of {TOP_MODES}")
    mode = match.group(1) if match else "?"
    counts = {"inputs": 0, "outputs": 0, "resets": 0, "reset-forced outputs": 0, "scan ports": 0,
              "clocks": 0, "held by case analysis": 0, "allowed without arcs": 0}
    unexplained = []
    for name, direction in sorted(signal.items()):
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name}: not in the view")
            continue
        if pin[2].get("direction", "").upper() != (direction or "").upper():
            faults.append(f"{name}: {pin[2].get('direction', 'no direction')} in the view, {direction} in the abstract")
        found = arcs(pin)
        kind = allowance(name, allowed)
        if name in TOP_CLOCKS:
            counts["clocks"] += 1
            if pin[2].get("clock", "").lower() != "true":
                faults.append(f"{name}: not marked as a clock")
            for check in CLOCK_CHECKS:
                if not any(arc[1] == check for arc in found):
                    faults.append(f"{name}: no {check} check")
        elif name in TOP_RESETS:
            counts["resets"] += 1
            clock = TOP_RESETS[name][0]
            if not has_arc(pin, clock, {"setup_rising", "recovery_rising"}, CHECK_TABLES):
                faults.append(f"{name}: no setup or recovery arc to {clock} with rise and fall tables")
        elif name in TOP_MODE_INPUTS:
            counts["held by case analysis"] += 1
            notes.append((f"held by the {mode} mode's case analysis, no arcs checked", name))
        elif kind and not found:
            counts["allowed without arcs"] += 1
            notes.append((f"no arcs, listed under [[allow]] as {kind}", name))
        elif direction == "INPUT":
            clock = next((clock for clock, patterns in TOP_INPUTS.items() if matches(name, patterns)), None)
            if clock is None:
                unexplained.append(name)
                continue
            counts["inputs"] += 1
            counts["scan ports"] += name == "scan_in"
            for check in ("setup_rising", "hold_rising"):
                if not has_arc(pin, clock, {check}, CHECK_TABLES):
                    faults.append(f"{name}: no {check} arc to {clock} with rise and fall tables")
        elif direction == "OUTPUT":
            clocks = list(TOP_CLOCKS) if matches(name, TOP_SCAN_OUTPUTS) else \
                [clock for clock, patterns in TOP_OUTPUTS.items() if matches(name, patterns)]
            if not clocks:
                unexplained.append(name)
                continue
            counts["outputs"] += 1
            counts["scan ports"] += matches(name, TOP_SCAN_OUTPUTS)
            for early in (False, True):
                if not any(has_arc(pin, clock, {"rising_edge"}, DELAY_TABLES, early) for clock in clocks):
                    faults.append(f"{name}: no {'early' if early else 'late'} clock-to-output arc from "
                                  f"{' or '.join(clocks)} with rise and fall tables")
            for reset, (_, forced) in TOP_RESETS.items():
                if matches(name, forced):
                    counts["reset-forced outputs"] += 1
                    for early in (False, True):
                        if not has_arc(pin, reset, {"combinational", "combinational_fall"}, {"cell_fall"}, early):
                            faults.append(f"{name}: no {'early' if early else 'late'} arc from {reset}, which forces it low")
        else:
            unexplained.append(name)
        if kind and found:
            notes.append((f"listed under [[allow]] as {kind}, with arcs all the same", name))
    for name in unexplained:
        faults.append(f"{name}: {signal[name]} of no port group, no arcs checked")
    for name in sorted(set(pins) - set(signal)):
        if name not in ("VDD", "VSS"):
            faults.append(f"{name}: in the view but not in the abstract")
    for name in allowed:
        if not any(pin == name or re.sub(r"\[\d+\]$", "", pin) == name for pin in signal):
            faults.append(f"{name}: listed under [[allow]] but not a pin of the abstract")
    if counts["scan ports"] != 2:
        faults.append(f"{counts['scan ports']} scan ports with arcs in the {mode} view, 2 expected")
    for kind in ("inputs", "outputs", "clocks", "resets"):
        if counts[kind] == 0:
            faults.append(f"no {kind} found")
    return faults, counts, len(signal), notes


def buses(names):
    """Names with the bits of a bus run together, as m_axi_awlen[0:7]."""
    bits = {}
    plain = []
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            plain.append(name)
    for bus, indices in bits.items():
        indices.sort()
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        plain += [f"{bus}[{low}]" if low == high else f"{bus}[{low}:{high}]" for low, high in runs]
    return sorted(plain)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True, action="append", help="one view a corner (and a mode at the top)")
    parser.add_argument("--level", choices=("tile", "top"), default="tile")
    parser.add_argument("--cell", help="cell of the views (gae_tile or mamey_gae by level)")
    parser.add_argument("--allow", help="sign-off configuration whose [[allow]] ports may have no arcs (top)")
    arguments = parser.parse_args()
    cell = arguments.cell or {"tile": "gae_tile", "top": "mamey_gae"}[arguments.level]
    check = {"tile": check_tile, "top": check_top}[arguments.level]

    allowed = {}
    if arguments.level == "top":
        try:
            allowed = read_allowed(arguments.allow) if arguments.allow else {}
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"liberty check: FAIL (cannot read {arguments.allow}: {error})")
            return 1
        if not allowed:
            print("liberty check: FAIL (no [[allow]] ports read; give --allow with the sign-off configuration)")
            return 1

    failed = 0
    for liberty in arguments.lib:
        try:
            faults, counts, total, notes = check(arguments.lef, liberty, cell, allowed)
        except (OSError, ValueError) as error:
            faults, counts, total, notes = [f"cannot read: {error}"], {}, 0, []
        print(f"{liberty}: {total} signal pins of the abstract; " +
              ", ".join(f"{count} {kind}" for kind, count in counts.items()))
        for category in dict.fromkeys(category for category, _ in notes):
            names = [name for kind, name in notes if kind == category]
            print(f"  {len(names)} {category}: {' '.join(buses(names))}")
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
