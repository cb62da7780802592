#!/usr/bin/env python3
"""Trace every scan chain of a netlist, then shift a pattern through each in simulation."""

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gate_bench  # noqa: E402
import netlist  # noqa: E402

SCAN_PORTS = r"scan_(in|out|fwd|ret)(\[\d+\])?$"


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
    parser.add_argument("--extra", type=int, default=256, help="pattern bits beyond the chain length")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    arguments = parser.parse_args()

    start = time.time()
    try:
        cells, modules = gate_bench.load(arguments.top, arguments.netlist)
        tracer = netlist.Tracer(modules, cells, SCAN_PORTS)
        chains = tracer.chains(arguments.top)
        if not chains:
            raise netlist.ChainError(f"{arguments.top} has no scan input")
    except (gate_bench.BenchError, netlist.ChainError, ValueError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    # Chains from the netlist
    on_chains = set()
    for chain in chains:
        on_chains.update(chain.flops)
        print(f"chain {chain.start} -> {chain.end}: {len(chain.flops)} flops, {chain.inversions} inversions "
              f"(parity {chain.inversions % 2})")
    # Spare flops stand off the chains: every input but the clock is tied and the output is open.
    flops = tracer.scan_flops(arguments.top)
    idle = set(tracer.idle_flops(arguments.top)) - on_chains
    left_out = sorted(set(flops) - on_chains - idle)
    print(f"scan flops: {len(flops)}, on chains: {len(on_chains)}, idle spares off the chains: {len(idle)}")
    print(f"trace {time.time() - start:.0f} s")
    if left_out:
        print(f"FAIL: {len(left_out)} scan flops on no chain: " + " ".join(left_out[:10])
              + (" ..." if len(left_out) > 10 else ""))
        return 1

    # Shift through every chain at once
    # The testbench names each chain's checker after its scan input.
    names = {chain.start: re.sub(r"[^A-Za-z0-9_]", "_", chain.start) for chain in chains}
    plusargs = [f"+extra={arguments.extra}", f"+seed={arguments.seed}"]
    for chain in chains:
        name = names[chain.start]
        plusargs += [f"+{name}_length={len(chain.flops)}", f"+{name}_invert={chain.inversions % 2}"]
    out = Path(arguments.out)
    try:
        file_list = gate_bench.prepare(out, arguments.top, cells, modules, arguments.netlist, arguments.model,
                                       arguments.bench, arguments.cells)
        status, lines, seconds = gate_bench.simulate(file_list, arguments.bench_top, out / "sim.log", plusargs,
                                                     arguments.timeout)
    except (gate_bench.BenchError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    for line in lines:
        if re.search(r"length \d+, inversion|left as|SCAN (PASS|FAIL)|no \+", line):
            print(line)
    print(f"simulation {seconds:.0f} s, log {out / 'sim.log'}")
    unchecked = [chain.start for chain in chains
                 if not any(line.startswith(f"{names[chain.start]}: length {len(chain.flops)},") for line in lines)]
    if unchecked:
        print("FAIL: the testbench checked no chain from " + " ".join(unchecked))
        return 1
    if status == 0 and "SCAN PASS" in lines and "SCAN FAIL" not in lines:
        print(f"PASS: {arguments.top} scan shift, " + ", ".join(f"{c.start} {len(c.flops)} flops" for c in chains))
        return 0
    print(f"FAIL: {arguments.top} scan shift (simulator exit {status})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
