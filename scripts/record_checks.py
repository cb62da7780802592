#!/usr/bin/env python3
"""Checks of a whole sign-off run whose figures go into runs/signoff.csv, with commas between them."""

import argparse
import json
import sys
from pathlib import Path

# The record check is the only one that may have failed: its figures are the ones being renewed.
# A check that is open has every miss on the pending list with its reason; its layout is the
# release's, not signed off, and its figures are recorded so that the next run is held to them.
RENEWED = {"record"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a whole sign-off run")
    arguments = parser.parse_args()
    try:
        report = json.loads(Path(arguments.report).read_text())
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"record checks: FAIL ({arguments.report}: {error})")
        return 1

    if report.get("not_run"):
        print(f"record checks: FAIL, {arguments.report} is not a whole run (not run: {', '.join(report['not_run'])})")
        return 1
    failing = sorted(name for name, check in checks.items()
                     if check.get("status") not in ("pass", "n/a", "open") and name not in RENEWED)
    still_open = sorted(name for name, check in checks.items() if check.get("status") == "open" and name not in RENEWED)
    if still_open:
        print(f"record checks: note, {', '.join(still_open)} open on the pending list (verdict {report.get('verdict', 'none')})",
              file=sys.stderr)
    if failing:
        print(f"record checks: FAIL, the run's verdict is {report.get('verdict', 'none')} with {', '.join(failing)} "
              "failing, and the figures of a failing layout are not recorded")
        return 1

    recorded = sorted(name for name, check in checks.items()
                      if any(figure.get("recorded") for figure in check.get("figures", {}).values()))
    if not recorded:
        print(f"record checks: FAIL, no check of {arguments.report} has a recorded figure")
        return 1
    print(",".join(recorded))
    return 0


if __name__ == "__main__":
    sys.exit(main())
