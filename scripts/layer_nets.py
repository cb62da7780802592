#!/usr/bin/env python3
"""Signal nets of a DEF with wires or vias on given layers, one a line.

An ECO that must keep those layers as they are leaves these nets alone, since rerouting one would
take its shapes off them.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers, such as M7 M8 M9")
    parser.add_argument("--vias", nargs="+", required=True, help="via names that land on them, such as VIA67 VIA78")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layer = re.compile(r"(?:ROUTED|NEW)\s+(" + "|".join(map(re.escape, args.layers)) + r")\b")
    via = re.compile(r"\)\s+(" + "|".join(map(re.escape, args.vias)) + r")\b")
    nets = set()
    inside = False
    current = None
    seen = 0
    with open(args.def_file) as stream:
        for line in stream:
            if re.match(r"^NETS \d+", line):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                current = start.group(1).replace("\\", "")
                seen += 1
            if current and (layer.search(line) or via.search(line)):
                nets.add(current)
    if not seen:
        print(f"layer_nets: no NETS section in {args.def_file}", file=sys.stderr)
        return 1
    with open(args.out, "w") as stream:
        stream.write("".join(f"{net}\n" for net in sorted(nets)))
    print(f"layer_nets: {len(nets)} of {seen} nets have shapes on {' '.join(args.layers + args.vias)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
