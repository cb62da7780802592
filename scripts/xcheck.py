#!/usr/bin/env python3
"""Reset a netlist from all X in four-state simulation and list the control outputs left unknown."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gate_bench  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist, then its blocks'")
    parser.add_argument("--model", action="append", default=[], help="models of macros")
    parser.add_argument("--bench", action="append", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", choices=("kit", "liberty"), default="kit",
                        help="the kit's cell models, or models written from the Liberty functions")
    parser.add_argument("--cycles", type=int, default=100, help="core cycles checked after reset")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    try:
        cells, modules = gate_bench.load(arguments.top, arguments.netlist)
        file_list = gate_bench.prepare(out, arguments.top, cells, modules, arguments.netlist, arguments.model,
                                       arguments.bench, arguments.cells)
        status, lines, seconds = gate_bench.simulate(file_list, arguments.bench_top, out / "sim.log",
                                                     [f"+cycles={arguments.cycles}"], arguments.timeout)
    except (gate_bench.BenchError, ValueError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    unknown = []
    for line in lines:
        match = re.match(r"unknown: (\S+)", line)
        if match:
            unknown.append(match.group(1))
        if match or re.search(r"before the first clock edge|outputs checked|XCHECK (PASS|FAIL)", line):
            print(line)
    print(f"simulation {seconds:.0f} s, log {out / 'sim.log'}")
    if status == 0 and "XCHECK PASS" in lines and not unknown:
        print(f"PASS: {arguments.top} has no unknown control output after reset")
        return 0
    listed = " ".join(unknown) if unknown else "none listed"
    print(f"FAIL: {arguments.top} reset from X (simulator exit {status}); unknown outputs: {listed}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
