#!/usr/bin/env python3
"""Which make signoff run made each product of the build, and whether a hand-off reads one run only."""

import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path

RUN_FIELDS = ["run", "commit", "tree", "start", "end", "passed", "failed", "open"]
LEDGER_FIELDS = ["path", "bytes", "sha256", "modified", "made_by"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(seconds):
    return time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime(seconds))


def read_table(path, fields):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#") or line.split("\t")[0] == fields[0]:
            continue
        values = line.split("\t")
        if len(values) != len(fields):
            raise ValueError(f"{path}:{number}: {len(values)} fields, {len(fields)} expected")
        rows.append(dict(zip(fields, values)))
    return rows


def write_table(path, fields, rows, header):
    lines = [header, "\t".join(fields)] + ["\t".join(str(row[field]) for field in fields) for row in rows]
    Path(path).write_text("\n".join(lines) + "\n")


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def start(arguments):
    """A new run in the run list; prints its name."""
    head = git("rev-parse", "HEAD")
    dirty = git("status", "--porcelain", "--untracked-files=no")
    now = time.time()
    run = f"signoff-{head[:10]}-{time.strftime('%Y%m%dT%H%M%SZ', time.gmtime(now))}"
    path = Path(arguments.runs)
    rows = read_table(path, RUN_FIELDS) if path.exists() else []
    rows.append({"run": run, "commit": head, "tree": "dirty" if dirty else "clean",
                 "start": f"{now:.3f}", "end": "", "passed": "", "failed": "", "open": ""})
    path.parent.mkdir(parents=True, exist_ok=True)
    write_table(path, RUN_FIELDS, rows, "# make signoff runs in this build folder, written by scripts/run_ledger.py")
    print(run)
    return 0


def finish(arguments):
    """Closes a run with its counts."""
    rows = read_table(arguments.runs, RUN_FIELDS)
    for row in rows:
        if row["run"] == arguments.run:
            row.update(end=f"{time.time():.3f}", passed=arguments.passed, failed=arguments.failed, open=arguments.open)
            break
    else:
        raise KeyError(f"run {arguments.run} not in {arguments.runs}")
    write_table(arguments.runs, RUN_FIELDS, rows, "# make signoff runs in this build folder, written by scripts/run_ledger.py")
    return 0


def maker(rows, modified):
    """The run that was going when a file was last written."""
    for row in reversed(rows):
        end = float(row["end"]) if row["end"] else time.time()
        if float(row["start"]) <= modified <= end:
            return row["run"]
    return "none (written outside every recorded run)"


def record(arguments):
    """The ledger of one run: each product with its digest and the run that wrote it."""
    runs = read_table(arguments.runs, RUN_FIELDS)
    entries = []
    missing = []
    for name in arguments.files:
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(name)
            continue
        modified = path.stat().st_mtime
        entries.append({"path": name, "bytes": path.stat().st_size, "sha256": sha256(path),
                        "modified": stamp(modified), "made_by": maker(runs, modified)})
    write_table(arguments.out, LEDGER_FIELDS, entries,
                f"# products of run {arguments.run}, written by scripts/run_ledger.py")
    others = [entry for entry in entries if entry["made_by"] != arguments.run]
    print(f"run ledger: {len(entries)} products, {len(entries) - len(others)} made by run {arguments.run}, "
          f"{len(others)} by another, {len(missing)} missing")
    for name in missing:
        print(f"FAIL {name}: missing or empty")
    for entry in others:
        print(f"note: {entry['path']} was made by {entry['made_by']}")
    return 1 if missing else 0


def check(arguments):
    """Every named file is in the ledger, unchanged, and made by the ledger's own run, which passed."""
    header = Path(arguments.ledger).read_text().splitlines()[0]
    run = header.split("run ", 1)[1].split(",", 1)[0] if "run " in header else ""
    runs = {row["run"]: row for row in read_table(arguments.runs, RUN_FIELDS)}
    entries = {row["path"]: row for row in read_table(arguments.ledger, LEDGER_FIELDS)}
    faults = []
    if run not in runs:
        faults.append(f"the ledger's run '{run}' is not in {arguments.runs}")
    else:
        info = runs[run]
        if not info["end"]:
            faults.append(f"run {run} has not ended")
        elif info["failed"] != "0":
            faults.append(f"run {run} ended with {info['failed']} failed steps")
        elif info["open"] not in ("", "0"):
            # A step whose sign-off is open has every miss on the pending list. Its products may be
            # handed off, marked as not signed off.
            print(f"NOT SIGNED OFF: run {run} ended with {info['open']} steps open on the pending list")
        if info["tree"] != "clean":
            faults.append(f"run {run} ran on a changed tree")
        if arguments.commit and info["commit"] != arguments.commit:
            faults.append(f"run {run} is of commit {info['commit'][:10]}, this checkout is {arguments.commit[:10]}")
    for name in arguments.files:
        entry = entries.get(name)
        if entry is None:
            faults.append(f"{name}: not in the ledger of run {run}")
        elif not Path(name).is_file():
            faults.append(f"{name}: missing")
        elif entry["made_by"] != run:
            faults.append(f"{name}: made by {entry['made_by']}, not by run {run}")
        elif sha256(name) != entry["sha256"]:
            faults.append(f"{name}: changed since run {run}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"run check: {'PASS' if not faults else 'FAIL'}, {len(arguments.files)} files against run {run or '?'}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("start")
    one.add_argument("--runs", required=True)
    one = commands.add_parser("finish")
    one.add_argument("--runs", required=True)
    one.add_argument("--run", required=True)
    one.add_argument("--passed", required=True)
    one.add_argument("--failed", required=True)
    one.add_argument("--open", default="0")
    one = commands.add_parser("record")
    one.add_argument("--runs", required=True)
    one.add_argument("--run", required=True)
    one.add_argument("--out", required=True)
    one.add_argument("files", nargs="+")
    one = commands.add_parser("check")
    one.add_argument("--runs", required=True)
    one.add_argument("--ledger", required=True)
    one.add_argument("--commit", default="")
    one.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    try:
        return {"start": start, "finish": finish, "record": record, "check": check}[arguments.command](arguments)
    except (OSError, ValueError, KeyError, IndexError, subprocess.CalledProcessError) as error:
        print(f"run ledger {arguments.command}: FAIL ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
