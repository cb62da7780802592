#!/usr/bin/env python3
"""Copy of a structural netlist with one pin of one instance left unconnected, for fault runs."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--instance", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()

# The instance's statement runs from its name to the next semicolon
statement = re.compile(r"\b\w+\s+\\?" + re.escape(args.instance) + r"\s*\(.*?\);", re.S)
matches = list(statement.finditer(text))
if len(matches) != 1:
    sys.exit(f"{args.netlist}: {len(matches)} statements of instance {args.instance}, expected 1")
body = matches[0].group(0)
connection = re.compile(r"\.\s*" + re.escape(args.pin) + r"\s*\(([^()]*)\)")
found = connection.findall(body)
if len(found) != 1 or not found[0].strip():
    sys.exit(f"{args.instance}: pin {args.pin} not connected once in {args.netlist}")
cut = connection.sub("." + args.pin + "()", body)
open(args.out, "w").write(text[:matches[0].start()] + cut + text[matches[0].end():])
print(f"{args.instance}/{args.pin}: net {found[0].strip()} cut")
