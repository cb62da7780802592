#!/usr/bin/env python3
"""A routed netlist has only scan flip-flops and keeps its scan ports."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        print(f"netlist check {arguments.module}: FAIL ({error})")
        return 1
    body = re.search(rf"^module {re.escape(arguments.module)}\b(.*?)^endmodule", text, re.S | re.M)
    if body is None:
        print(f"netlist check {arguments.module}: FAIL (no module {arguments.module} in {arguments.netlist})")
        return 1
    cells = re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(", body.group(1), re.M)
    scan = sum(1 for cell in cells if cell.startswith("SDF"))
    plain = sum(1 for cell in cells if cell.startswith("DFF"))
    declared = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body.group(1), re.M))
    missing = [port for port in arguments.ports if port not in declared]
    print(f"{arguments.netlist}: module {arguments.module}, {len(cells)} instances, {scan} scan flip-flops, "
          f"{plain} without scan, scan ports missing: {' '.join(missing) or 'none'}")
    ok = scan > 0 and plain == 0 and not missing
    print(f"netlist check {arguments.module}: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
