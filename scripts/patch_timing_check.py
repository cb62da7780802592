#!/usr/bin/env python3
"""Judges the patch's timing tables (scripts/patch_timing.tcl, one table a mode).

Every pin of the patch must have no negative setup or hold slack at either corner in any mode,
and must be timed in at least one mode at each corner, for setup and for hold: a pin that no
check reaches would hide a path that was never timed. Pins named by --constant-pins (the scan
enable, which both modes hold by case analysis, as sign-off's modes do) are listed, not judged,
for that second rule. Prints the worst figures and a verdict
line, 'patch timing: PASS' or 'patch timing: FAIL', and exits 1 on a failure or an unread table.
"""
import argparse
import sys

COLUMNS = ["setup_ss_ps", "hold_ss_ps", "setup_ff_ps", "hold_ff_ps"]


def read_table(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[0].split("\t") != ["mode", "pin"] + COLUMNS:
        raise ValueError(f"{path}: header is not mode, pin, {', '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 2 + len(COLUMNS):
            raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {2 + len(COLUMNS)}")
        values = []
        for field in fields[2:]:
            if field == "untimed":
                values.append(None)
            else:
                values.append(float(field))
        rows.append((fields[0], fields[1], values))
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constant-pins", default="",
                        help="comma-separated cell pin names held constant in every mode, such as SE")
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()
    args.constant_pins = [name for name in args.constant_pins.split(",") if name]
    try:
        rows = [row for path in args.tables for row in read_table(path)]
    except (OSError, ValueError) as error:
        print(f"patch timing: FAIL ({error})")
        return 1

    negative = [row for row in rows if any(v is not None and v < 0 for v in row[2])]
    timed = {}
    for mode, pin, values in rows:
        seen = timed.setdefault(pin, [False] * len(COLUMNS))
        for index, value in enumerate(values):
            seen[index] = seen[index] or value is not None
    constant = sorted(pin for pin in timed if pin.rsplit("/", 1)[-1] in args.constant_pins)
    untimed = sorted(pin for pin, seen in timed.items() if not all(seen) and pin not in constant)
    modes = sorted({row[0] for row in rows})

    print(f"patch timing: {len(rows)} rows, {len(timed)} pins, modes {' '.join(modes)}")
    for index, column in enumerate(COLUMNS):
        for mode in modes:
            values = [(row[2][index], row[1]) for row in rows if row[0] == mode and row[2][index] is not None]
            if values:
                value, pin = min(values)
                print(f"  worst {column} in {mode}: {value:.1f} ps at {pin}")
    for mode, pin, values in negative:
        print(f"  negative: {mode} {pin} " + " ".join("untimed" if v is None else f"{v:.1f}" for v in values))
    if constant:
        print(f"  held constant in every mode, not judged for coverage: {len(constant)} pins ({', '.join(args.constant_pins)})")
    for pin in untimed:
        print(f"  untimed in every mode for some check: {pin}")
    if negative or untimed:
        print(f"patch timing: FAIL ({len(negative)} rows with negative slack, {len(untimed)} pins left untimed)")
        return 1
    print("patch timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
