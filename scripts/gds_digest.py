#!/usr/bin/env python3
"""Digest of a GDS stream without the dates that the writer stamps into it.

The library's and every structure's header carry the time of writing, so two streams written from
the same layout differ in those bytes alone. The digest is SHA-256 over every record, with the
date fields of BGNLIB and BGNSTR set to zero.

    gds_digest.py FILE...                     prints the digest of each file
    gds_digest.py --check TABLE NAME=FILE...  compares each file with the digest TABLE gives NAME
"""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if len(header) < 4:
                break
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                if length == 0 and records:
                    break
                raise ValueError(f"{path}: record of length {length} at record {records}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: stream ends inside record {records}")
            if kind >> 8 in (BGNLIB, BGNSTR):
                body = bytes(len(body))
            sha.update(header)
            sha.update(body)
            records += 1
            if kind >> 8 == 0x04:
                break
    if not records:
        raise ValueError(f"{path}: no GDS records")
    return sha.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", help="table of NAME and digest, tab separated, # for comments")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    if not args.check:
        for path in args.files:
            value, records = digest(path)
            print(f"{value}\t{path}\t{records} records")
        return 0

    table = {}
    for line in open(args.check):
        line = line.split("#")[0].strip()
        if line:
            name, value = line.split("\t")[:2]
            table[name] = value
    failed = 0
    for item in args.files:
        name, _, path = item.partition("=")
        if name not in table:
            print(f"FAIL {name}: no digest in {args.check}")
            failed += 1
            continue
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        if value == table[name]:
            print(f"ok   {name}: {path} equals the digest ({value[:16]}, {records} records)")
        else:
            print(f"FAIL {name}: {path} gives {value[:16]}, the table {table[name][:16]}")
            failed += 1
    print(f"gds digests: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
