#!/usr/bin/env python3
"""The top's own views against the top's timing on its layout, port by port, with the constraints' budgets."""

import argparse
import csv
import fnmatch
import re
import sys
from collections import defaultdict

# Port classes, and the clock at whose reference register each class's budget starts
CLASSES = [
    ("AXI4 inputs", "input", ["m_axi_*"], "core_clk"),
    ("AXI4 outputs", "output", ["m_axi_*"], "core_clk"),
    ("AXI4-Lite inputs", "input", ["s_axil_*"], "cfg_clk"),
    ("AXI4-Lite outputs, irq", "output", ["s_axil_*", "irq"], "cfg_clk"),
    ("scan_in", "input", ["scan_in"], "core_clk"),
    ("scan_out", "output", ["scan_out"], "core_clk"),
    ("resets", "input", ["core_rst_n", "cfg_rst_n"], None),
    ("scan_en", "input", ["scan_en"], None),
]
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
CHECKS = ("setup", "hold")


def port_class(port, direction):
    for name, side, patterns, clock in CLASSES:
        if side == direction and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name, clock
    return None, None


def budget_shift(direction, check, reference):
    """What the reference register's clock arrival adds to a slack timed from the ideal edge.

    An input's outside delay starts at that register's clock, late for setup and early for hold;
    an output's is taken back from it, early for setup and late for hold.
    """
    return {("input", "setup"): -reference["late"], ("input", "hold"): reference["early"],
            ("output", "setup"): reference["early"], ("output", "hold"): -reference["late"]}[(direction, check)]


def read(paths):
    rows = defaultdict(dict)
    arrivals = {}
    for path in paths:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["check"].startswith("reference_"):
                    reference = arrivals.setdefault((row["mode"], row["corner"], row["port"]), {"pin": row["start"]})
                    reference[row["check"][len("reference_"):]] = float(row["slack"])
                    continue
                rows[row["method"]][(row["mode"], row["corner"], row["port"], row["check"])] = row
    return rows, arrivals


def buses(names):
    bits = defaultdict(list)
    plain = []
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            bits[match.group(1)].append(int(match.group(2)))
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
    parser.add_argument("tables", nargs="+", help="top_view_timing.tcl tables of both methods")
    parser.add_argument("--tolerance", type=float, default=1.0, help="optimism allowed at any port (ps)")
    parser.add_argument("--note", action="append", default=[], help="a view's own note of its margins, for the report")
    parser.add_argument("--show", type=int, default=10)
    arguments = parser.parse_args()

    try:
        rows, arrivals = read(arguments.tables)
    except (OSError, KeyError, ValueError) as error:
        print(f"top view compare: FAIL (cannot read: {error})")
        return 1
    if set(rows) != {"top", "view"}:
        print(f"top view compare: FAIL (methods found: {sorted(rows)})")
        return 1
    top, view = rows["top"], rows["view"]
    faults = []
    entries = []
    silent = defaultdict(set)
    for key, row in sorted(top.items()):
        mode, corner, port, check = key
        other = view.get(key)
        if other is None:
            faults.append(f"{port} {corner} {check} {mode}: not in the view's table")
            continue
        kind, clock = port_class(port, row["direction"])
        if kind is None:
            faults.append(f"{port} ({row['direction']}): of no port class")
            continue
        if (row["slack"] == "-") != (other["slack"] == "-"):
            faults.append(f"{port} {corner} {check} {mode}: a path by one method only (top {row['slack']}, view {other['slack']})")
            continue
        if row["slack"] == "-":
            silent[(mode, kind, check)].add(port)
            continue
        shift = 0.0
        if clock is not None:
            reference = arrivals.get((mode, corner, clock), {})
            if "early" not in reference or "late" not in reference:
                faults.append(f"no reference arrival of {clock} at {corner} in {mode}")
                continue
            shift = budget_shift(row["direction"], check, reference)
        top_slack = float(row["slack"]) + shift
        view_slack = float(other["slack"]) + shift
        entries.append({"mode": mode, "corner": corner, "port": port, "check": check, "class": kind,
                        "top": top_slack, "view": view_slack, "diff": view_slack - top_slack,
                        "start": row["start"], "end": row["end"]})
    for key in sorted(set(view) - set(top)):
        faults.append(f"{' '.join(key)}: not in the top's table")
    for mode in MODES:
        for corner in CORNERS:
            if not any(entry["mode"] == mode and entry["corner"] == corner for entry in entries):
                faults.append(f"no ports compared at {corner} in {mode}")

    print("Worst slack of each port class with the constraints' budgets (ps)")
    for note in arguments.note or ["no note of their margins"]:
        print(f"Views: {note}")
    print("Difference is view minus top, positive where the view is optimistic; the last columns give the")
    print("largest difference at any one port of the class and the ports compared.")
    for mode in MODES:
        for corner in CORNERS:
            for clock in ("core_clk", "cfg_clk"):
                reference = arrivals.get((mode, corner, clock))
                if reference and "early" in reference and "late" in reference:
                    print(f"  budgets of {clock}, {mode} {corner}: from {reference['pin']}, "
                          f"clock at {reference['early']:.1f} early, {reference['late']:.1f} late")
    print(f"{'mode':6} {'class':24} {'corner':6} {'check':6} {'top':>9} {'view':>9} {'diff':>7} {'worst':>7} {'ports':>6}")
    for mode in MODES:
        for kind, *_ in CLASSES:
            for check in CHECKS:
                for corner in CORNERS:
                    group = [entry for entry in entries if (entry["mode"], entry["class"], entry["corner"], entry["check"])
                             == (mode, kind, corner, check)]
                    if not group:
                        continue
                    worst_top = min(entry["top"] for entry in group)
                    worst_view = min(entry["view"] for entry in group)
                    print(f"{mode:6} {kind:24} {corner:6} {check:6} {worst_top:9.1f} {worst_view:9.1f} "
                          f"{worst_view - worst_top:+7.1f} {max(entry['diff'] for entry in group):+7.1f} {len(group):6}")

    print("\nPorts with no path by either method")
    for (mode, kind, check), ports in sorted(silent.items()):
        print(f"  {mode:6} {kind:24} {check:6} {len(ports):3}: {' '.join(buses(ports))}")

    optimistic = sorted((entry for entry in entries if entry["diff"] > 0), key=lambda entry: -entry["diff"])
    over = [entry for entry in optimistic if entry["diff"] > arguments.tolerance]
    print(f"\nLargest optimistic differences (ps)")
    print(f"{'diff':>7} {'mode':6} {'corner':6} {'check':6} {'top':>9} {'view':>9}  port, top's path")
    for entry in optimistic[:arguments.show]:
        print(f"{entry['diff']:+7.2f} {entry['mode']:6} {entry['corner']:6} {entry['check']:6} {entry['top']:9.2f} "
              f"{entry['view']:9.2f}  {entry['port']}, {entry['start']} -> {entry['end']}")
    pessimistic = sorted(entries, key=lambda entry: entry["diff"])[:arguments.show]
    print(f"\nLargest pessimistic differences (ps)")
    for entry in pessimistic:
        print(f"{entry['diff']:+7.2f} {entry['mode']:6} {entry['corner']:6} {entry['check']:6} {entry['top']:9.2f} "
              f"{entry['view']:9.2f}  {entry['port']}, {entry['start']} -> {entry['end']}")

    print(f"\nports, corners, checks and modes compared: {len(entries)}, view optimistic in {len(optimistic)}, "
          f"by more than {arguments.tolerance:g} ps in {len(over)}"
          + (f" (largest {over[0]['diff']:+.2f} ps at {over[0]['port']}, {over[0]['corner']} {over[0]['check']} {over[0]['mode']})" if over else ""))
    if over:
        faults.insert(0, f"{over[0]['port']}: the view reads {over[0]['diff']:+.2f} ps optimistic at {over[0]['corner']} "
                         f"({over[0]['check']}, {over[0]['mode']}), over the {arguments.tolerance:g} ps allowed")
    for fault in faults[:arguments.show]:
        print(f"FAIL {fault}")
    if len(faults) > arguments.show:
        print(f"FAIL ... {len(faults) - arguments.show} more")
    ok = not faults and bool(entries)
    print(f"top view compare: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
