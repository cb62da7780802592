#!/usr/bin/env python3
"""Top timing with the tiles' views against flat timing, pin by pin and by crossing class."""

import argparse
import csv
import re
import sys
from collections import defaultdict

CLASSES = ["tile to tile", "top to tile", "port to tile", "tile to top", "tile to port"]


def level(name):
    match = re.match(r"(u_tile_\d+)/", name)
    if match:
        return "tile"
    return "port" if "/" not in name and "." not in name and "$" not in name else "top"


def crossing(pin, start, end):
    """Class of the crossing judged at this tile pin."""
    if start == "-":
        return None
    receiving = pin.split("/")[1].startswith(("w_act", "w_wgt", "w_cfg", "w_pos", "w_rst", "w_scan_fwd", "e_res"))
    if receiving:
        return f"{level(start)} to tile"
    return f"tile to {level(end)}"


def read(paths):
    rows = {}
    references = {}
    for path in paths:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["check"] == "reference":
                    references.setdefault(row["method"], {})[(row["mode"], row["pin"])] = row["start"]
                    continue
                key = (row["mode"], row["pin"], row["corner"], row["check"])
                rows.setdefault(row["method"], {})[key] = row
    return rows, references


def view_margin(paths):
    """Margin that the views state in their comment, the same in every view."""
    margins = set()
    for path in paths:
        with open(path) as handle:
            found = re.findall(r'comment : "check tables widened by ([0-9.]+) ps against flat timing"', handle.read())
        if not found:
            raise ValueError(f"{path}: no statement of the margin in its comment")
        margins.update(float(value) for value in found)
    if len(margins) != 1:
        raise ValueError(f"the views state different margins: {sorted(margins)}")
    return margins.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="view_timing.tcl tables of both methods")
    parser.add_argument("--view", action="append", required=True, help="a compared view, for the margin it states")
    parser.add_argument("--show", type=int, default=8, help="largest differences to list")
    arguments = parser.parse_args()

    try:
        margin = view_margin(arguments.view)
    except (OSError, ValueError) as error:
        print(f"view compare: FAIL ({error})")
        return 1
    rows, references = read(arguments.tables)
    if set(rows) != {"flat", "view"}:
        print(f"view compare: FAIL (methods found: {sorted(rows)})")
        return 1
    flat, view = rows["flat"], rows["view"]
    faults = []

    # Reference registers
    # Port budgets count from a register, and both methods must count from the same one.
    modes = sorted({key[0] for key in flat} | {key[0] for key in view})
    print("Registers that the port budgets count from, by mode and clock")
    for mode in modes:
        clocks = sorted({clock for method in references.values() for (each, clock) in method if each == mode})
        if not clocks:
            faults.append(f"{mode}: no reference register in either table")
        for clock in clocks:
            named = {method: references.get(method, {}).get((mode, clock), "-") for method in ("flat", "view")}
            print(f"{mode:6} {clock:9} view {named['view']}, flat {named['flat']}")
            if named["flat"] != named["view"]:
                faults.append(f"{mode} {clock}: the methods count the port budgets from different registers")
    print()
    worst = defaultdict(dict)
    differences = []
    for key, row in flat.items():
        mode, pin, corner, check = key
        other = view.get(key)
        if other is None:
            faults.append(f"{pin} {corner} {check} {mode}: not in the view table")
            continue
        if (row["slack"] == "-") != (other["slack"] == "-"):
            faults.append(f"{pin} {corner} {check} {mode}: a path by one method only "
                          f"(flat {row['slack']}, view {other['slack']})")
            continue
        if row["slack"] == "-":
            continue
        kind = crossing(pin, row["start"], row["end"])
        flat_slack = float(row["slack"])
        view_slack = float(other["slack"])
        group = worst[(mode, kind, corner, check)]
        if "flat" not in group or flat_slack < group["flat"][0]:
            group["flat"] = (flat_slack, pin)
        if "view" not in group or view_slack < group["view"][0]:
            group["view"] = (view_slack, pin)
        differences.append((view_slack - flat_slack, mode, kind, corner, check, pin, flat_slack, view_slack,
                            row["start"], row["end"]))
    for key in set(view) - set(flat):
        faults.append(f"{' '.join(key)}: not in the flat table")

    # By crossing class
    print("Worst slack of each crossing class (ps); difference is view minus flat, positive where the view is optimistic")
    print(f"{'mode':6} {'crossing':13} {'corner':6} {'check':6} {'flat':>8} {'view':>8} {'diff':>7} {'worst diff':>10}  pins")
    for mode in ("func", "shift"):
        for kind in CLASSES:
            for check in ("setup", "hold"):
                for corner in ("ss", "ff"):
                    group = worst.get((mode, kind, corner, check))
                    if not group:
                        continue
                    spread = [entry[0] for entry in differences if entry[1:5] == (mode, kind, corner, check)]
                    print(f"{mode:6} {kind:13} {corner:6} {check:6} {group['flat'][0]:8.1f} {group['view'][0]:8.1f} "
                          f"{group['view'][0] - group['flat'][0]:+7.1f} {max(spread):+10.1f}  {len(spread)}")

    # Largest differences
    for check in ("setup", "hold"):
        chosen = sorted((entry for entry in differences if entry[4] == check), reverse=True)[:arguments.show]
        print(f"\nLargest {check} differences, view optimistic first (ps)")
        print(f"{'diff':>7} {'mode':6} {'corner':6} {'flat':>8} {'view':>8}  pin, flat path")
        for entry in chosen:
            diff, mode, kind, corner, _, pin, flat_slack, view_slack, start, end = entry
            print(f"{diff:+7.1f} {mode:6} {corner:6} {flat_slack:8.1f} {view_slack:8.1f}  {pin}, {start} -> {end}")
        least = min((entry for entry in differences if entry[4] == check), default=None)
        if least:
            print(f"most pessimistic: {least[0]:+.1f} ps at {least[5]} ({least[1]}, {least[3]})")

    optimistic = [entry for entry in differences if entry[0] > 0]
    print(f"\npins, corners, checks and modes compared: {len(differences)}, view optimistic in {len(optimistic)}"
          f" (more than 1 ps in {sum(1 for entry in optimistic if entry[0] > 1)},"
          f" more than the views' {margin:g} ps margin in {sum(1 for entry in optimistic if entry[0] > margin)})")
    for entry in sorted(optimistic, reverse=True):
        if entry[0] > margin:
            diff, mode, kind, corner, check, pin = entry[:6]
            faults.append(f"{pin} {corner} {check} {mode}: view optimistic by {diff:.1f} ps, more than {margin:g} ps")
    for fault in faults[:10]:
        print(f"FAIL {fault}")
    print(f"view compare: {'PASS' if not faults and differences else 'FAIL'}")
    return 0 if not faults and differences else 1


if __name__ == "__main__":
    sys.exit(main())
