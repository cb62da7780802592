#!/usr/bin/env python3
"""Breakdown of the top's sign-off power by macro set and pin, tiles and the top's own cells."""

import argparse
import hashlib
import json
import os
import re
import sys
import textwrap
import tomllib

TOLERANCE_MW = 0.05
CYCLES_PER_NODE = 64
NODE_CLOCK_HZ = 1.2e9
TILE_COUNT = 8
CORE_CLOCK = "core_clk"

ACCUMULATOR_CELL = "fakeregfile_64x64"
WEIGHT_CELL = "fakeram_256x128"
ACCUMULATORS = {(set_index, f"u_agg_unit.u_acc_s{set_index}_b{bank}_h{half}.u_macro")
                for set_index in (0, 1) for bank in range(4) for half in (0, 1)}
WEIGHTS = {f"u_weight_store.u_wgt_{index}.u_macro" for index in range(4)}

# Port of each macro clock pin and the pin that enables it
ACCUMULATOR_PORTS = [("read", "rclk", "ren_in"), ("write", "wclk", "wen_in")]
WEIGHT_PORTS = [("access", "clk", "ce_in")]

REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                  "workload_ns", "workload_energy_nj"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK_LINE = re.compile(r"SIGNOFF clock (\S+) (\S+) (\d+)$")
TILE_NOTE = re.compile(r"each (\S+) counts with the (\S+) mW of its own run")

CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
VOLTAGE_UNITS = {"V": 1.0, "mV": 1e-3}


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: not a number: {text!r}") from None


# Liberty

def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return [match.group(0) for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)]


def parse_liberty(path):
    """Liberty as nested groups (type, name, attributes, children).

    A complex attribute such as values (...) may end without a semicolon, as in the kit's macro views.
    """
    tokens = liberty_tokens(path)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1][2][word] = " ".join(token.strip('"') for token in tokens[position + 2:end])
            position = end
        elif following == "(":
            end = position + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end == len(tokens):
                raise Failure(f"{path}: unclosed parenthesis after {word}")
            arguments = ",".join(token.strip('"') for token in tokens[position + 2:end] if token != ",")
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = (word, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1][2][word] = arguments
                position = end + 1
        else:
            raise Failure(f"{path}: unparsed Liberty near {word!r}")
    if len(stack) != 1:
        raise Failure(f"{path}: {len(stack) - 1} groups left open at the end")
    return root


# Run folder inputs

def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures")
    for name in REPORT_FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{path}: figure {name} is missing")
    if not report.get("top"):
        raise Failure(f"{path}: no top")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return {"path": path, "top": report["top"], "figures": figures, "notes": notes,
            "run": find_run_id(folder, path, report)}


def find_run_id(folder, path, report):
    """Run id from report.json, or else from the run ledger beside the folder if it lists this report's digest."""
    for key in ("run_id", "run"):
        if isinstance(report.get(key), str) and report[key]:
            return report[key], "report.json"
    ledger = os.path.join(os.path.dirname(os.path.abspath(folder)), "ledger.tsv")
    if not os.path.isfile(ledger):
        return None, "report.json holds no run id"
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    suffix = "/" + os.path.basename(os.path.abspath(folder)) + "/report.json"
    with open(ledger) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 5 and fields[0].endswith(suffix) and fields[2] == digest:
                return fields[4], "the run ledger beside the folder, by the report's digest"
    return None, "report.json holds no run id, and the ledger beside it does not list this report"


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise Failure(f"{path}: header {header} is not {INSTANCE_COLUMNS}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise Failure(f"{path}:{line_number}: {len(fields)} fields")
            where = f"{path}:{line_number}"
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise Failure(f"{where}: total_w is not the sum of its parts")
            if fields[0] in instances:
                raise Failure(f"{where}: instance {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_groups(folder):
    """Clock and sequential instances as the timer grouped them for the power check."""
    path = need(os.path.join(folder, "power", "clocks.log"))
    groups = {}
    finished = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] in ("clock", "sequential"):
                groups[words[2]] = words[1]
            elif len(words) == 4 and words[0] == "CLOCK":
                number(words[2], f"{path}:{line_number}")
            elif words == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                raise Failure(f"{path}:{line_number}: unparsed line: {line.strip()!r}")
    if not finished:
        raise Failure(f"{path}: the timer's groups are incomplete (no SCRIPT FINISHED)")
    return groups


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(folder):
    """Pin activity as (toggles per second, static probability) by instance.pin."""
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    applying = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match and not applying:
                where = f"{path}:{line_number}"
                activity[tcl_unescape(match.group(1))] = (number(match.group(2), where),
                                                          number(match.group(3), where))
            elif line.startswith("foreach ") and not applying:
                # The loop at the end applies the table to the pins and carries no activity.
                applying = True
            elif not applying or line.startswith("set \"::so::activity("):
                raise Failure(f"{path}:{line_number}: unparsed line: {line[:100]!r}")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_cycles(folder):
    path = need(os.path.join(folder, "activity", "run.log"))
    found = set()
    with open(path) as handle:
        for line in handle:
            match = CLOCK_LINE.match(line.strip())
            if match and match.group(1) == CORE_CLOCK:
                found.add(int(match.group(3)))
    if len(found) != 1:
        raise Failure(f"{path}: {len(found)} distinct counts of {CORE_CLOCK} cycles, one expected")
    return found.pop()


def read_macro_cells(folder):
    """Liberty cells of the power check's macro views, by name."""
    directory = os.path.join(folder, "power")
    names = sorted(name for name in os.listdir(directory) if re.fullmatch(r"macro\d*\.lib", name)) \
        if os.path.isdir(directory) else []
    if not names:
        raise Failure(f"missing file {directory}/macro*.lib")
    cells = {}
    for name in names:
        path = os.path.join(directory, name)
        root = parse_liberty(path)
        for library in (group for group in root[3] if group[0] == "library"):
            for group in library[3]:
                if group[0] == "cell":
                    cells[group[1]] = (path, library, group)
    return cells


# Liberty power of the macros

def library_energy(path, library):
    """Joules of one Liberty energy unit: the capacitance unit times the square of the voltage unit."""
    attributes = library[2]
    capacitance = re.fullmatch(r"\s*([\d.]+)\s*,\s*(\w+)\s*", attributes.get("capacitive_load_unit", ""))
    voltage = re.fullmatch(r"\s*([\d.]+)\s*(\w+)\s*", attributes.get("voltage_unit", ""))
    if not capacitance or capacitance.group(2).lower() not in CAPACITANCE_UNITS:
        raise Failure(f"{path}: capacitive_load_unit is missing or not understood")
    if not voltage or voltage.group(2) not in VOLTAGE_UNITS:
        raise Failure(f"{path}: voltage_unit is missing or not understood")
    farad = float(capacitance.group(1)) * CAPACITANCE_UNITS[capacitance.group(2).lower()]
    volt = float(voltage.group(1)) * VOLTAGE_UNITS[voltage.group(2)]
    return farad * volt * volt


def bus_bits(path, library, bus):
    name = bus[2].get("bus_type")
    types = [group for group in library[3] if group[0] == "type" and group[1] == name]
    if len(types) != 1:
        raise Failure(f"{path}: bus {bus[1]} has no single type {name}")
    attributes = types[0][2]
    try:
        first, last = int(attributes["bit_from"]), int(attributes["bit_to"])
    except (KeyError, ValueError):
        raise Failure(f"{path}: type {name} has no bit_from and bit_to") from None
    return [f"{bus[1]}[{index}]" for index in range(min(first, last), max(first, last) + 1)]


def table_value(path, pin, table):
    values = [float(value) for value in re.split(r"[\s,]+", table[2].get("values", "").strip()) if value]
    if not values:
        raise Failure(f"{path}: pin {pin}: {table[0]} has no values")
    if max(values) - min(values) > 1e-9 * max(abs(value) for value in values):
        raise Failure(f"{path}: pin {pin}: {table[0]} depends on the slew, which this breakdown does not know")
    return values[0]


def macro_model(cells, cell):
    """Per pin: its bits, whether it is a bus, and its internal power groups as (when, mean energy of a rise and
    a fall in J)."""
    if cell not in cells:
        raise Failure(f"no Liberty of {cell} among the power check's macro views")
    path, library, group = cells[cell]
    unit = library_energy(path, library)
    pins = {}
    for pin in group[3]:
        if pin[0] not in ("pin", "bus"):
            continue
        bits = bus_bits(path, library, pin) if pin[0] == "bus" else [pin[1]]
        powers = []
        for power in (child for child in pin[3] if child[0] == "internal_power"):
            if pin[2].get("direction") != "input":
                raise Failure(f"{path}: internal power on {pin[2].get('direction')} pin {pin[1]} is not handled")
            if power[2].get("related_pin") or power[2].get("related_pg_pin"):
                raise Failure(f"{path}: internal power of {pin[1]} with a related pin is not handled")
            energies = {table[0]: table_value(path, pin[1], table) for table in power[3]
                        if table[0] in ("rise_power", "fall_power")}
            if set(energies) != {"rise_power", "fall_power"}:
                raise Failure(f"{path}: internal power of {pin[1]} lacks a rise or a fall table")
            powers.append((power[2].get("when"), unit * (energies["rise_power"] + energies["fall_power"]) / 2))
        pins[pin[1]] = (bits, pin[0] == "bus", powers)
    return pins


def when_probability(expression, probability):
    """Probability of a Liberty when condition, with its pins taken as independent."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01!'()&|*+^]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def alternation():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            other = exclusive()
            value = value + other - value * other
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            other = conjunction()
            value = value + other - 2 * value * other
        return value

    def conjunction():
        value = negation()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value *= negation()
        return value

    def negation():
        if peek() == "!":
            take()
            return 1 - negation()
        value = primary()
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            value = alternation()
            if peek() != ")":
                raise Failure(f"when condition {expression!r}: unbalanced parentheses")
            take()
            return value
        if token in ("0", "1"):
            return float(token)
        if token and re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            return probability(token)
        raise Failure(f"when condition {expression!r}: unexpected {token!r}")

    value = alternation()
    if peek() is not None:
        raise Failure(f"when condition {expression!r}: unexpected {peek()!r}")
    return value


def macro_pin_power(instance, model, activity):
    """Internal power in W of each pin of one macro instance, from its Liberty and the workload's activity."""

    def pin_activity(bit):
        key = f"{instance}.{bit}"
        if key not in activity:
            raise Failure(f"no activity for {key}")
        return activity[key]

    powers = {}
    for pin, (bits, _, groups) in model.items():
        total = 0.0
        for bit in bits:
            for when, energy in groups:
                duty = when_probability(when, lambda name: pin_activity(name)[1]) if when else 1.0
                total += energy * duty * pin_activity(bit)[0]
        powers[pin] = total
    return powers


# Breakdown of one run

def split_cells(instances, groups, names):
    """Dynamic power of the clock network, the registers and the logic, and the leakage of all three, in mW.

    The leakage of each group is given apart as well, to hold the groups against the report's figures.
    """
    parts = {"clock": 0.0, "registers": 0.0, "logic": 0.0, "leakage": 0.0}
    leakages = {"clock": 0.0, "registers": 0.0, "logic": 0.0}
    families = {"clock": {}, "registers": {}, "logic": {}}
    for name in names:
        cell, internal, switching, leakage = instances[name]
        kind = {"clock": "clock", "sequential": "registers"}.get(groups.get(name), "logic")
        parts[kind] += (internal + switching) * 1e3
        parts["leakage"] += leakage * 1e3
        leakages[kind] += leakage * 1e3
        family = re.sub(r"(x\d+\w*)?_ASAP7_75t_\w+$", "", cell)
        families[kind][family] = families[kind].get(family, 0) + 1
    return parts, leakages, families


def check_close(problems, what, value, expected, tolerance=TOLERANCE_MW):
    if abs(value - expected) > tolerance:
        problems.append(f"{what}: {value:.4f} mW here against {expected:.4f} mW in the report")


def check_groups(problems, level, parts, leakages, figures):
    for kind, figure in (("clock", "clock_power_mw"), ("registers", "sequential_power_mw"),
                         ("logic", "combinational_power_mw")):
        check_close(problems, f"{level}'s {kind} with leakage", parts[kind] + leakages[kind], figures[figure])


def tile_split(folder, report, problems):
    instances = read_instances(folder)
    groups = read_groups(folder)
    missing = sorted(set(groups) - set(instances))
    if missing:
        problems.append(f"tile: {len(missing)} instances of the timer's groups are not in instances.tsv "
                        f"(first {missing[0]})")
    parts, leakages, families = split_cells(instances, groups, instances)
    figures = report["figures"]
    if figures["macro_power_mw"] > TOLERANCE_MW:
        problems.append(f"tile: {figures['macro_power_mw']:.4f} mW of macro power, which this split does not handle")
    check_close(problems, "tile's total", sum(parts.values()), figures["power_mw"], TOLERANCE_MW / TILE_COUNT)
    check_groups(problems, "tile", parts, leakages, figures)
    return parts, families


def breakdown(top_folder, tile_folder, limits, problems):
    """Rows of one run as {key: (group, part, mW)} in table order, the port table and the run's figures."""
    report = read_report(top_folder)
    tile_report = read_report(tile_folder)
    figures = report["figures"]
    instances = read_instances(top_folder)
    groups = read_groups(top_folder)
    activity = read_activity(top_folder)
    cycles = read_cycles(top_folder)
    cells = read_macro_cells(top_folder)

    # Core clock
    if CORE_CLOCK not in activity:
        raise Failure(f"no activity for the port {CORE_CLOCK}")
    core_rate = activity[CORE_CLOCK][0]
    simulated_rate = 2 * cycles / (figures["workload_ns"] * 1e-9)
    if abs(core_rate - simulated_rate) > 1e-3 * simulated_rate:
        problems.append(f"{CORE_CLOCK} toggles {core_rate:.6g} times per second, but {cycles} cycles in "
                        f"{figures['workload_ns']} ns give {simulated_rate:.6g}")

    # Instances by role
    macro_kinds = limits.keys()
    tile_cell = tile_report["top"]
    tiles = sorted(name for name, row in instances.items() if row[0] == tile_cell)
    macros = {name: row[0] for name, row in instances.items() if row[0] in macro_kinds}
    expected = {name: ACCUMULATOR_CELL for _, name in ACCUMULATORS} | {name: WEIGHT_CELL for name in WEIGHTS}
    for name, cell in sorted(expected.items()):
        if instances.get(name, (None,))[0] != cell:
            problems.append(f"macro {name} ({cell}) is not in instances.tsv")
    for name in sorted(set(macros) - set(expected)):
        problems.append(f"macro {name} ({macros[name]}) is neither an accumulator nor a weight macro")
    for name in sorted(set(instances) - set(macros)):
        if instances[name][0] in cells and instances[name][0] != tile_cell:
            problems.append(f"{name} is a macro ({instances[name][0]}) without power.macro_mw in the limits")
    if len(tiles) != TILE_COUNT:
        problems.append(f"{len(tiles)} instances of {tile_cell}, {TILE_COUNT} expected")
    missing = sorted(set(groups) - set(instances))
    if missing:
        problems.append(f"{len(missing)} instances of the timer's groups are not in instances.tsv "
                        f"(first {missing[0]})")

    rows = {}
    ports = {}
    saving = 0.0
    bus_modes = set()
    uncounted = 0.0

    # Macros by set and pin
    models = {cell: macro_model(cells, cell) for cell in (ACCUMULATOR_CELL, WEIGHT_CELL)}
    banks = [(f"Accumulator set {set_index} (8 x {ACCUMULATOR_CELL})", ("accumulator", set_index),
              sorted(name for index, name in ACCUMULATORS if index == set_index), ACCUMULATOR_CELL,
              ACCUMULATOR_PORTS) for set_index in (0, 1)]
    banks.append((f"Weight macros (4 x {WEIGHT_CELL})", ("weight",), sorted(WEIGHTS), WEIGHT_CELL, WEIGHT_PORTS))
    for group, key, names, cell, port_list in banks:
        names = [name for name in names if name in instances]
        clock_pins = [clock for _, clock, _ in port_list]
        parts = {pin: 0.0 for pin in clock_pins} | {"other": 0.0, "outputs": 0.0, "leakage": 0.0}
        for name in names:
            _, internal, switching, leakage = instances[name]
            powers = macro_pin_power(name, models[cell], activity)
            scalar = sum(power for pin, power in powers.items() if not models[cell][pin][1])
            buses = sum(powers.values()) - scalar

            # The timer applies no internal power that a Liberty gives on a whole bus, so both readings are
            # tried, and every macro of the run must agree with the same one.
            modes = {mode for mode, modelled in (("left out", scalar), ("counted", scalar + buses))
                     if abs(modelled - internal) <= 1e-9 + 1e-3 * internal}
            if not modes:
                problems.append(f"{name}: Liberty and activity give {scalar * 1e3:.5f} mW of internal power on "
                                f"single pins and {buses * 1e3:.5f} mW on buses, instances.tsv "
                                f"{internal * 1e3:.5f} mW")
            elif len(modes) == 1:
                bus_modes |= modes
                if modes == {"left out"}:
                    uncounted += buses * 1e3
            for pin in clock_pins:
                if pin not in powers:
                    raise Failure(f"{cell} has no pin {pin}")
                parts[pin] += powers[pin] * 1e3
            parts["other"] += (internal - sum(powers[pin] for pin in clock_pins)) * 1e3
            parts["outputs"] += switching * 1e3
            parts["leakage"] += leakage * 1e3
        for pin in clock_pins:
            rows[key + (pin,)] = (group, f"clock pin {pin}", parts[pin])
        rows[key + ("other",)] = (group, "other pins", parts["other"])
        rows[key + ("outputs",)] = (group, "output nets (switching)", parts["outputs"])
        rows[key + ("leakage",)] = (group, "leakage", parts["leakage"])

        # Enabled cycles of each port and the clock pins' share of the core clock
        enables = [(port, clock, enable) for port, clock, enable in port_list]
        if cell == WEIGHT_CELL:
            enables.append(("write", None, "we_in"))
        for port, clock, enable in enables:
            label = f"{group.split(' (')[0]}, {port}"
            shares = [activity[f"{name}.{enable}"][1] for name in names if f"{name}.{enable}" in activity]
            if len(shares) != len(names) or not names:
                raise Failure(f"no activity for {enable} of every {label}")
            entry = {"clock": clock, "enable": enable, "share": shares}
            if clock:
                ratios = [activity[f"{name}.{clock}"][0] / core_rate for name in names]
                energies = [macro_pin_power(name, {clock: models[cell][clock]}, activity)[clock] /
                            activity[f"{name}.{clock}"][0] for name in names]
                gated = sum(energy * core_rate * share for energy, share in zip(energies, shares)) * 1e3
                entry |= {"ratio": ratios, "power": parts[clock], "saving": parts[clock] - gated}
                saving += parts[clock] - gated
            ports[key + (port,)] = (label, entry)

    if len(bus_modes) > 1:
        problems.append("the macros' bus pins are counted in some macros' internal power and not in others")

    # Added figures
    for kind in macro_kinds:
        count = sum(1 for cell in macros.values() if cell == kind)
        if count:
            rows[("added", kind)] = ("Added per macro (limits)", f"{kind}, {count} x {limits[kind]:g} mW",
                                     count * limits[kind])

    # Tiles, split as in the tile's own run
    tile_parts, tile_families = tile_split(tile_folder, tile_report, problems)
    tile_power = tile_report["figures"]["power_mw"]
    for note in report["notes"]:
        match = TILE_NOTE.search(note)
        if match and match.group(1) == tile_cell and abs(float(match.group(2)) - tile_power) > 0.0005:
            problems.append(f"the top counted {tile_cell} at {match.group(2)} mW, the tile's run gives "
                            f"{tile_power:.4f} mW")
    tile_group = f"Tiles ({TILE_COUNT} x {tile_cell}), split of the tile's run"
    for part, label in (("clock", "clock network"), ("registers", "registers"), ("logic", "logic"),
                        ("leakage", "leakage")):
        rows[("tile", part)] = (tile_group, f"{label} x {len(tiles)}", tile_parts[part] * len(tiles))
    tile_rows = sum((instances[name][1] + instances[name][2] + instances[name][3]) * 1e3 for name in tiles)
    if tile_rows:
        rows[("tile", "instances")] = (tile_group, "tile instances' own rows at the top", tile_rows)

    # Top's own cells
    own = [name for name in instances if name not in macros and name not in tiles]
    own_parts, own_leakages, own_families = split_cells(instances, groups, own)
    for part, label in (("clock", "clock network"), ("registers", "registers"), ("logic", "logic"),
                        ("leakage", "leakage")):
        rows[("top", part)] = ("Top's own cells", label, own_parts[part])

    # Reconciliation with the report
    sums = [sum(row[index] for row in instances.values()) * 1e3 for index in (1, 2, 3)]
    for value, name in zip(sums, ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        check_close(problems, f"instances.tsv {name}", value, figures[name])
    check_groups(problems, "top", own_parts, own_leakages, figures)
    macro_total = sum(value for key, (_, _, value) in rows.items() if key[0] in ("accumulator", "weight", "added",
                                                                                 "tile"))
    check_close(problems, "macros, added figures and tiles", macro_total, figures["macro_power_mw"])
    total = sum(value for _, _, value in rows.values())
    check_close(problems, "total", total, figures["power_mw"])

    return {"rows": rows, "ports": ports, "total": total, "saving": saving, "report": report,
            "buses": (bus_modes.pop() if bus_modes else "idle", uncounted),
            "tile_report": tile_report, "cycles": cycles, "core_rate": core_rate,
            "families": {"top": own_families, "tile": tile_families}, "top": top_folder, "tile": tile_folder,
            "tiles": len(tiles), "tile_cell": tile_cell}


# Output

def grid(header, rows, labels):
    """Grid table with the first `labels` columns left-aligned and the numbers right-aligned.

    A header cell may hold several lines.
    """
    header = [cell.split("\n") for cell in header]
    height = max(len(cell) for cell in header)
    header = [cell + [""] * (height - len(cell)) for cell in header]
    widths = [max([len(part) for part in header[index]] + [len(line[index]) for line in rows])
              for index in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"

    def line(cells, heading=False):
        return "| " + " | ".join(cell.ljust(width) if heading or index < labels else cell.rjust(width)
                                 for index, (cell, width) in enumerate(zip(cells, widths))) + " |"

    text = [rule] + [line([cell[row] for cell in header], True) for row in range(height)]
    text.append(rule.replace("-", "="))
    for cells in rows:
        text += [line(cells), rule]
    return "\n".join(text)


def wrap(paragraph):
    return textwrap.fill(paragraph, 100, break_long_words=False, break_on_hyphens=False)


def milliwatts(value):
    return "" if value is None else f"{value:.3f}"


def signed(value):
    return "" if value is None else f"{value:+.3f}"


def percent(value, total):
    return "" if value is None else f"{100 * value / total:.1f} %"


def ratio(values):
    if not values:
        return ""
    low, high = min(values), max(values)
    return f"{low:.4f}" if high - low < 5e-4 else f"{low:.4f} to {high:.4f}"


def run_name(result):
    """The run of a top and a tile folder, with the source of its name."""
    top_run, top_source = result["report"]["run"]
    tile_run, tile_source = result["tile_report"]["run"]
    folders = f"top folder ``{result['top']}`` and tile folder ``{result['tile']}``"
    if top_run and top_run == tile_run:
        return f"run ``{top_run}``, {folders} (named by {top_source})"
    return (f"{folders} (top: {f'run ``{top_run}``' if top_run else top_source}; "
            f"tile: {f'run ``{tile_run}``' if tile_run else tile_source})")


def classification(result):
    def listing(families):
        return ", ".join(f"{count} {name}" for name, count in sorted(families.items(), key=lambda item: -item[1])[:6])

    top = result["families"]["top"]
    tile = result["families"]["tile"]
    return (f"The top's own cells are classified as the timer grouped them for the power check "
            f"(power/clocks.log). The clock network holds the cells whose outputs all lie on clock nets "
            f"({listing(top['clock'])}), the registers are the flip-flops ({listing(top['registers'])}), and "
            f"logic is every other cell, fillers and taps included at zero. The leakage of all three is its own "
            f"row. The same grouping of the tile's run gives its split ({listing(tile['clock'])} in its clock "
            f"network), and each group, leakage added back, equals the report's clock, sequential and "
            f"combinational figure within {TOLERANCE_MW} mW at both levels. The tiles count at the top as "
            f"{result['tiles']} x {result['tile_report']['figures']['power_mw']:.3f} mW of the tile's run, so "
            f"their split is the tile's run's and not measured at the top. A macro's clock pins are evaluated "
            f"from its Liberty energy per edge times the pin's toggle rate, and \"other pins\" is the rest of "
            f"its internal power in instances.tsv, which equals the Liberty figure of its other pins within 0.1 %. "
            + bus_note(result))


def bus_note(result):
    mode, uncounted = result["buses"]
    if mode == "idle":
        return "The macros' bus pins draw no Liberty internal power under this workload."
    if mode == "counted":
        return "The internal power that the macros' Liberty gives on whole buses is counted in the check's figures."
    return (f"The check's figures leave out the internal power that the macros' Liberty gives on whole buses "
            f"(addresses and data), {uncounted:.3f} mW under this workload, so it is in no row.")


def render(after, before):
    compare = before is not None
    runs = [before, after] if compare else [after]
    text = []

    names = f"Power of ``{after['report']['top']}`` from the sign-off power check of {run_name(after)}."
    if compare:
        names += f" Before is {run_name(before)}."
    text += [wrap(names), ""]

    # Main table
    keys = list(after["rows"])
    if compare:
        keys += [key for key in before["rows"] if key not in after["rows"]]
    header = ["Group", "Part", "mW", "Share"]
    if compare:
        header = ["Group", "Part", "Before\nmW", "Before\nshare", "After\nmW", "After\nshare", "Difference\nmW"]
    body = []
    previous = None
    for key in keys:
        group, part, _ = (after["rows"].get(key) or before["rows"][key])
        values = [run["rows"][key][2] if key in run["rows"] else None for run in runs]
        cells = [group if group != previous else "", part]
        for run, value in zip(runs, values):
            cells += [milliwatts(value), percent(value, run["total"])]
        if compare:
            cells.append(signed(None if None in values else values[1] - values[0]))
        body.append(cells)
        previous = group
    totals = ["Total", "equals the report's power_mw"]
    for run in runs:
        totals += [milliwatts(run["total"]), "100.0 %"]
    if compare:
        totals.append(signed(after["total"] - before["total"]))
    body.append(totals)
    text += [grid(header, body, 2), "", wrap(classification(after)), ""]

    # Energy
    def energy_rows(run):
        figures = run["report"]["figures"]
        node_ns = CYCLES_PER_NODE / NODE_CLOCK_HZ * 1e9
        return [("Total power (mW)", run["total"]),
                ("Report's power_mw (mW)", figures["power_mw"]),
                (f"Energy per node at {CYCLES_PER_NODE} cycles and {NODE_CLOCK_HZ / 1e9:g} GHz (nJ)",
                 run["total"] * node_ns / 1e3),
                ("Report's workload_energy_nj (nJ)", figures["workload_energy_nj"]),
                ("Report's workload_ns (ns)", figures["workload_ns"]),
                (f"Simulated {CORE_CLOCK} cycles", run["cycles"]),
                ("Saving if every macro clock pin toggled only when enabled (mW)", run["saving"]),
                ("Total less that saving (mW)", run["total"] - run["saving"]),
                ("Energy per node less that saving (nJ)", (run["total"] - run["saving"]) * node_ns / 1e3)]

    table = [energy_rows(run) for run in runs]
    header = ["Figure", "Value"] if not compare else ["Figure", "Before", "After", "Difference"]
    body = []
    for index, (label, _) in enumerate(table[-1]):
        values = [rows[index][1] for rows in table]
        cells = [label] + [f"{value:.3f}" if isinstance(value, float) else str(value) for value in values]
        if compare:
            difference = values[1] - values[0]
            cells.append(f"{difference:+.3f}" if isinstance(difference, float) else f"{difference:+d}")
        body.append(cells)
    text += [grid(header, body, 1), ""]

    # Ports
    keys = list(after["ports"])
    if compare:
        keys += [key for key in before["ports"] if key not in after["ports"]]
    metrics = [("Clock edges\nper core_clk\nedge", lambda entry: ratio(entry.get("ratio", []))),
               ("Enabled\nshare", lambda entry: ratio(entry["share"])),
               ("Clock pin\nmW", lambda entry: milliwatts(entry.get("power"))),
               ("Saving if\ngated, mW", lambda entry: milliwatts(entry.get("saving")))]
    header = ["Port", "Clock\npin", "Enable\npin"]
    for name, _ in metrics:
        header += [f"{name},\nbefore", f"{name},\nafter"] if compare else [name]
    if compare:
        header.append("Clock pin\ndifference\nmW")
    body = []
    for key in keys:
        label, entry = (after["ports"].get(key) or before["ports"][key])
        entries = [run["ports"].get(key, (None, None))[1] for run in runs]
        cells = [label, entry["clock"] or "", entry["enable"]]
        for _, show in metrics:
            cells += [show(item) if item else "" for item in entries]
        if compare:
            powers = [item.get("power") if item else None for item in entries]
            cells.append(signed(None if None in powers else powers[1] - powers[0]))
        body.append(cells)
    text += [grid(header, body, 3), ""]
    text += [wrap(f"The enabled share is the enable pin's static probability over the workload, which changes only at "
             f"clock edges in this simulation and so is the share of simulated cycles with the port enabled. "
             f"Both accumulator sets aggregate and feed in turn (batch b uses set b mod 2), so each set's row "
             f"covers both roles. The weight macros read in the cycles with ce_in high and we_in low, which "
             f"these probabilities cannot give exactly. The saving takes each clock pin's energy per edge at "
             f"{CORE_CLOCK}'s edge rate times its enable's share, against its power in the run, and leaves out "
             f"the clock gates that would be added. The added figures of the limits do not depend on activity."),
             ""]
    return "\n".join(text)


def read_limits(path):
    need(path)
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}") from None
    figures = limits.get("power", {}).get("macro_mw")
    if not isinstance(figures, dict) or not figures:
        raise Failure(f"{path}: no [power] macro_mw")
    for kind in (ACCUMULATOR_CELL, WEIGHT_CELL):
        if not isinstance(figures.get(kind), (int, float)):
            raise Failure(f"{path}: power.macro_mw gives no figure for {kind}")
    return {kind: float(value) for kind, value in figures.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="sign-off run folder of the top")
    parser.add_argument("--tile", required=True, help="sign-off run folder of the tile")
    parser.add_argument("--limits", required=True, help="locked limits of the top")
    parser.add_argument("--before-top", help="top run folder to compare with")
    parser.add_argument("--before-tile", help="tile run folder to compare with")
    parser.add_argument("--out", required=True, help="reStructuredText fragment to write")
    arguments = parser.parse_args()

    problems = []
    try:
        if bool(arguments.before_top) != bool(arguments.before_tile):
            raise Failure("--before-top and --before-tile go together")
        limits = read_limits(arguments.limits)
        after = breakdown(arguments.top, arguments.tile, limits, problems)
        before = None
        if arguments.before_top:
            before_problems = []
            before = breakdown(arguments.before_top, arguments.before_tile, limits, before_problems)
            problems += [f"before: {problem}" for problem in before_problems]
    except Failure as error:
        problems.append(str(error))
    except OSError as error:
        problems.append(f"{error.filename}: {error.strerror}")
    if problems:
        for problem in problems:
            print(f"power breakdown: FAIL: {problem}")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(render(after, before))
    figures = after["report"]["figures"]
    print(f"power breakdown: PASS, {after['total']:.3f} mW against the report's {figures['power_mw']:.3f} mW, "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
