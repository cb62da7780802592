#!/usr/bin/env python3
"""Runs each layout check on a copy of a layout with one fault put in, and expects it to fail."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import layout_reader


def rewrite(source, target, change):
    """Copies a text file through change, one line at a time."""
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(change(line))


def shifted_pin_lef(source, target, pin, step):
    """Moves one pin of the abstract up by step."""
    inside = False

    def change(line):
        nonlocal inside
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside and words and words[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            return f"        RECT  {x1} {y1 + step:.3f} {x2} {y2 + step:.3f} ;\n"
        return line
    rewrite(source, target, change)


def moved_component_def(source, target, name, dx):
    """Moves one placed instance by dx database units."""
    pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ .*(?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")

    def change(line):
        found = pattern.match(line)
        if found:
            return f"{found.group(1)}{int(found.group(2)) + dx} {found.group(3)}{found.group(4)}\n"
        return line
    rewrite(source, target, change)


def emptied_box_def(source, target, box, dbu):
    """Leaves out every standard cell whose origin lies in box, which is in microns."""
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")

    def change(line):
        found = pattern.match(line)
        if found and not found.group(2).startswith(("fake", "gae_tile")):
            x, y = int(found.group(3)) / dbu, int(found.group(4)) / dbu
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return ""
        return line
    rewrite(source, target, change)


def renamed_def(source, target, master_pattern, rename, limit):
    """Renames or swaps the masters of up to limit instances whose master matches."""
    pattern = re.compile(r"^(\s*- )(\S+) (\S+)( .*)$")
    count = 0

    def change(line):
        nonlocal count
        found = pattern.match(line)
        if found and count < limit and re.fullmatch(master_pattern, found.group(3)):
            count += 1
            name, master = rename(found.group(2), found.group(3), count)
            return f"{found.group(1)}{name} {master}{found.group(4)}\n"
        return line
    rewrite(source, target, change)


def expect_failure(title, command):
    result = subprocess.run([sys.executable] + command, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    last = lines[-1] if lines else "(no output)"
    failed = result.returncode != 0 and "FAIL" in last
    print(f"{title}: {'fails as it must' if failed else 'DID NOT FAIL'} (exit {result.returncode}, {last})")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    scripts = Path(__file__).parent
    lefs = ["--lef"] + arguments.lef
    results = []

    # Pin check: one east pin a track higher in the abstract
    bad_lef = out / "shifted_pin.lef"
    shifted_pin_lef(arguments.tile_lef, bad_lef, "e_act_data[5]", 0.048)
    results.append(expect_failure("pin check, e_act_data[5] one track up",
                                  [scripts / "pin_check.py", "--lef", bad_lef]))

    # Pin check: tile 3 one site east in the top
    bad_row = out / "tile_moved.def"
    moved_component_def(arguments.top_def, bad_row, "u_tile_3", 54)
    results.append(expect_failure("pin check, u_tile_3 one site east",
                                  [scripts / "pin_check.py", "--lef", arguments.tile_lef,
                                   "--top-def", bad_row, "--top-lef"] + arguments.lef))

    # Utilization: the south half of the top emptied of cells
    masters = layout_reader.read_lef(arguments.lef)
    top = layout_reader.read_def(arguments.top_def, sections=("COMPONENTS",))
    core = layout_reader.core_box(top, masters)
    bad_leg = out / "top_half_empty.def"
    emptied_box_def(arguments.top_def, bad_leg, (core[0], core[1], core[2], (core[1] + core[3]) / 2), top.dbu)
    results.append(expect_failure("utilization check, south half of the top emptied",
                                  [scripts / "util_check.py", "--def", bad_leg, "--level", "top",
                                   "--target", "52"] + lefs))

    # Channels: the cells between the halves of one accumulator bank left out
    boxes = {name: layout_reader.placed_box(component, masters[component.master])
             for name, component in top.components.items() if component.master.startswith("fakeregfile")}
    west = next(box for name, box in boxes.items() if "u_acc_s0_b0_h0" in name)
    east = next(box for name, box in boxes.items() if "u_acc_s0_b0_h1" in name)
    bad_channel = out / "plain_channel.def"
    emptied_box_def(arguments.top_def, bad_channel, (west[2] - 2.0, west[1] - 2.0, east[0], west[3]), top.dbu)
    results.append(expect_failure("channel check, bank channel emptied",
                                  [scripts / "channel_check.py", "--def", bad_channel] + lefs))

    # Hold buffers: every buffer of the tile named as a hold cell
    bad_hold = out / "tile_hold_named.def"
    renamed_def(arguments.tile_def, bad_hold, r"(BUF|INV)x.*",
                lambda name, master, count: (f"hold{900000 + count}", master), 100000)
    results.append(expect_failure("hold buffer check, buffers and inverters named as hold cells",
                                  [scripts / "holdbuf_check.py", "--def", bad_hold, "--limit", "8"] + lefs))

    # SLVT: regular-threshold cells swapped to super-low threshold
    bad_slvt = out / "tile_slvt.def"
    renamed_def(arguments.tile_def, bad_slvt, r".*_ASAP7_75t_R",
                lambda name, master, count: (name, master[:-1] + "SL"), 100000)
    results.append(expect_failure("SLVT check, regular-threshold cells swapped to SLVT",
                                  [scripts / "slvt_check.py", "--def", bad_slvt] + lefs))

    # A missing layout is a failure too
    results.append(expect_failure("utilization check, layout missing",
                                  [scripts / "util_check.py", "--def", out / "missing.def", "--level", "tile",
                                   "--target", "58"] + lefs))

    failed = sum(results)
    print(f"{failed} passed, {len(results) - failed} failed")
    return 0 if failed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
