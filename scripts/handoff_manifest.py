#!/usr/bin/env python3
"""Sign-off summaries and the manifest of the hand-off folder."""

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True, check=True).stdout.strip()
    return head, dirty.splitlines()


def summary(arguments):
    """Verdict and open checks of one sign-off run, and whether it judged the files handed off."""
    report = json.loads(Path(arguments.report).read_text())
    lines = [f"sign-off run: {arguments.report} ({report.get('name', '?')}, top {report.get('top', '?')})",
             f"verdict: {report.get('verdict', 'none')}"]
    if report.get("not_run"):
        lines.append("not run: " + ", ".join(report["not_run"]))
    checks = report.get("checks", {})
    counts = {}
    for name, check in checks.items():
        status = check.get("status", "none")
        counts[status] = counts.get(status, 0) + 1
        if status not in ("pass", "n/a", "na"):
            failing = [item for item in check.get("items", []) if item.get("status") not in ("pass", "n/a", "na")]
            lines.append(f"{status}: {name}")
            for item in failing[:4]:
                text = item.get("text", "")
                lines.append(f"    {item.get('name', '')}: {text[:160]}")
    lines.append("checks: " + ", ".join(f"{count} {status}" for status, count in sorted(counts.items())))
    figures = {}
    for check in checks.values():
        for key, figure in check.get("figures", {}).items():
            if figure.get("recorded"):
                figures[key] = figure.get("value")
    if figures:
        lines.append("recorded figures: " + ", ".join(f"{key} {value:.4g}" if isinstance(value, float)
                                                     else f"{key} {value}" for key, value in sorted(figures.items())))

    # The run must have judged these very files
    inputs = report.get("inputs", {})
    faults = []
    for path in arguments.match:
        if path not in inputs:
            faults.append(f"{path}: not among the run's inputs")
        elif not Path(path).is_file():
            faults.append(f"{path}: missing here")
        elif sha256(path) != inputs[path]:
            faults.append(f"{path}: changed since the run (run {inputs[path][:12]}, here {sha256(path)[:12]})")
    compared = 0
    for path, digest in sorted(inputs.items()):
        if path in arguments.match or not path.startswith("build/") or not Path(path).is_file():
            continue
        compared += 1
        if sha256(path) != digest:
            faults.append(f"{path}: changed since the run")
    lines.append(f"inputs: {len(arguments.match)} hand-off files and {compared} other build files compared with the run's")
    lines.extend(f"STALE {fault}" for fault in faults)
    lines.append(f"signoff summary {report.get('top', '?')}: " +
                 (f"PASS, the run judged these files (verdict {report.get('verdict', 'none')})" if not faults
                  else "FAIL, the run judged other files"))
    text = "\n".join(lines) + "\n"
    Path(arguments.out).write_text(text)
    sys.stdout.write(text)
    return 1 if faults else 0


def ledger_runs(arguments):
    """The ledger's run, and the run that made each product it lists."""
    lines = Path(arguments.ledger).read_text().splitlines()
    run = lines[0].split("run ", 1)[1].split(",", 1)[0]
    made = {}
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{arguments.ledger}: unparsed line '{line[:80]}'")
        made[fields[0]] = fields[4]
    commits = {}
    for line in Path(arguments.runs).read_text().splitlines()[2:]:
        fields = line.split("\t")
        commits[fields[0]] = fields[1]
    if run not in commits:
        raise ValueError(f"run {run} of the ledger is not in {arguments.runs}")
    return run, made, commits


def manifest(arguments):
    """Every file of the folder with its size, digest, the step and run that made it, and the commit."""
    root = Path(arguments.dir)
    run, made, commits = ledger_runs(arguments)
    steps = {}
    runs = {}
    for line in Path(arguments.steps).read_text().splitlines():
        if line.strip():
            fields = line.split("\t")
            steps[fields[0]] = fields[1]
            if len(fields) > 2:
                runs[fields[0]] = made.get(fields[2], f"none ({fields[2]} is not in the ledger)")
            else:
                runs[fields[0]] = f"make handoff on {run}"
    head, dirty = commit()
    note = "clean" if not dirty else f"dirty: {len(dirty)} tracked files changed ({', '.join(line.split()[-1] for line in dirty[:5])})"
    out = root / arguments.name
    files = sorted(path for path in root.rglob("*") if path.is_file() and path != out and path.name != Path(arguments.steps).name)
    rows = []
    unknown = []
    foreign = []
    for path in files:
        relative = str(path.relative_to(root))
        step = steps.get(relative)
        if step is None:
            unknown.append(relative)
            step = "unknown"
        maker = runs.get(relative, "unknown")
        if maker.startswith("none"):
            foreign.append(f"{relative}: {maker}")
        elif not maker.endswith(run):
            foreign.append(f"{relative}: made by {maker}, not by {run}")
        rows.append("\t".join([relative, str(path.stat().st_size), sha256(path), step, maker,
                               commits.get(maker.split()[-1], head)]))
    missing = sorted(set(steps) - {str(path.relative_to(root)) for path in files})
    with open(out, "w") as handle:
        handle.write(f"# written by scripts/handoff_manifest.py from run {run}; checkout {head}, tree {note}\n")
        handle.write("path\tbytes\tsha256\tstep\trun\tcommit\n")
        handle.write("\n".join(rows) + "\n")
    print(f"manifest: {out}, {len(rows)} files, commit {head[:12]} ({note})")
    for relative in unknown:
        print(f"FAIL no step recorded for {relative}")
    for relative in missing:
        print(f"FAIL {relative} recorded but not written")
    for fault in foreign:
        print(f"FAIL {fault}")
    return 1 if unknown or missing or foreign or not rows else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("summary")
    one.add_argument("--report", required=True)
    one.add_argument("--match", action="append", default=[], help="a file that the run must have judged as it is now")
    one.add_argument("--out", required=True)
    whole = commands.add_parser("manifest")
    whole.add_argument("--dir", required=True)
    whole.add_argument("--steps", required=True)
    whole.add_argument("--name", default="MANIFEST.tsv")
    whole.add_argument("--runs", required=True, help="the make signoff runs of the build folder")
    whole.add_argument("--ledger", required=True, help="the products of the run handed off")
    arguments = parser.parse_args()
    try:
        return summary(arguments) if arguments.command == "summary" else manifest(arguments)
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"handoff {arguments.command}: FAIL ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
