#!/usr/bin/env python3
"""The five worst setup and hold endpoints of a level in two sign-off runs, side by side.

Reads the per-endpoint slack rows that sign-off's timing step writes into each corner's sta.tsv
(timing/MODE/CORNER/sta.tsv: 'slack', max or min, check, excepted flag, slack in ns, endpoint,
startpoint), for every mode and corner that the run holds. Endpoints under a timing exception
(flag 1) are left out, as in sign-off's slack figures. For each of the new run's five worst
endpoints it prints the base run's slack at the same endpoint, mode and corner, and the reverse,
so that a table shows what moved. Fails when a run has no such rows or a row does not parse.
"""
import argparse
import sys
from pathlib import Path


def read_run(root):
    """{(kind, mode, corner, endpoint): (slack_ps, startpoint)} for kind setup (max) and hold (min)"""
    rows = {}
    files = sorted(Path(root, "timing").glob("*/*/sta.tsv"))
    if not files:
        raise SystemExit(f"worst paths: FAIL (no timing/*/*/sta.tsv under {root})")
    for path in files:
        mode, corner = path.parent.parent.name, path.parent.name
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise SystemExit(f"worst paths: FAIL (unparsed line {path}:{number}: {line[:120]})")
            if fields[3] == "1":
                continue
            kind = "setup" if fields[1] == "max" else "hold"
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise SystemExit(f"worst paths: FAIL (slack not a number {path}:{number}: {fields[4]})")
            rows[(kind, mode, corner, fields[5])] = (slack, fields[6])
    for kind in ("setup", "hold"):
        if not any(key[0] == kind for key in rows):
            raise SystemExit(f"worst paths: FAIL (no {kind} slack rows under {root})")
    return rows


def worst(rows, kind, count):
    """The worst mode and corner of each endpoint, the count worst endpoints of those"""
    keys = sorted((key for key in rows if key[0] == kind), key=lambda key: rows[key][0])
    chosen, seen = [], set()
    for key in keys:
        if key[3] not in seen:
            seen.add(key[3])
            chosen.append(key)
        if len(chosen) == count:
            break
    return chosen


def show(label, rows, other, other_label, kind, count, sign):
    """sign is +1 when rows are the new run's, -1 when they are the base's: moved is new less base"""
    print(f"{label}: {count} worst {kind} endpoints (ps), each at its worst mode and corner, "
          f"with {other_label} at the same endpoint, mode and corner; moved = after less before")
    print(f"  {'mode':5} {'corner':6} {label:>9} {other_label:>9} {'moved':>8}  endpoint <- startpoint")
    for key in worst(rows, kind, count):
        slack, start = rows[key]
        before = other.get(key)
        if before is None:
            then, moved, note = "absent", "", ""
        else:
            then = f"{before[0]:+.1f}"
            moved = f"{sign * (slack - before[0]):+.1f}"
            note = "" if before[1] == start else f" (was from {before[1]})"
        print(f"  {key[1]:5} {key[2]:6} {slack:+9.1f} {then:>9} {moved:>8}  {key[3]} <- {start}{note}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="sign-off run folder of the level, before")
    parser.add_argument("--new", required=True, help="sign-off run folder of the level, after")
    parser.add_argument("--base-label", default="before")
    parser.add_argument("--new-label", default="after")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()
    base, new = read_run(arguments.base), read_run(arguments.new)
    for kind in ("setup", "hold"):
        show(arguments.new_label, new, base, arguments.base_label, kind, arguments.count, 1)
        show(arguments.base_label, base, new, arguments.new_label, kind, arguments.count, -1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
