#!/usr/bin/env python3
"""Writes the top's IR feed points into signoff/athi_ll.toml.

Each bump of the assumed array (doc/plan.rst, Power grid and IR drop) is a square pad over the three M9 straps
of its net that flow/athi_ll/pdn.tcl centres on the bump's column. Columns alternate VDD and VSS from one edge
of the core to the other, as flow/athi_ll/pdn.tcl places them. The feed points are where the pad covers
those straps, on a 3 um grid along them. With --check the file is compared instead of written.
"""
import argparse
import re
import sys

CONFIG = "flow/athi_ll/config.mk"
TARGET_PITCH = 50.0
FIRST_ROW = 15.0
ROW_PITCH = 50.0
ROWS = 6
PAD = 16.0
STRAP_OFFSETS = (-6.0, 0.0, 6.0)
STRAP_WIDTH = 1.6
STEP = 3.0


def core_span(config):
    match = re.search(r"^export CORE_AREA\s*\??=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", open(config).read(), re.M)
    if not match:
        sys.exit(f"{config}: no CORE_AREA")
    return float(match.group(1)), float(match.group(3))


def columns(left, right):
    count = int(round((right - left - PAD) / TARGET_PITCH)) + 1
    if count % 2 == 0:
        count += 1
    pitch = (right - left - PAD) / (count - 1)
    return [left + PAD / 2 + pitch * column for column in range(count)]


def points(xs):
    along = [k * STEP for k in range(-int(PAD / 2 // STEP), int(PAD / 2 // STEP) + 1)]
    result = []
    for x in xs:
        for row in range(ROWS):
            y = FIRST_ROW + ROW_PITCH * row
            for dx in STRAP_OFFSETS:
                for dy in along:
                    result.append(f'["M9", {x + dx:.3f}, {y + dy:.1f}]')
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("toml", nargs="?", default="signoff/athi_ll.toml")
    args = parser.parse_args()

    text = open(args.toml).read()
    updated = text
    xs = columns(*core_span(CONFIG))
    for net, sites in (("VDD", xs[0::2]), ("VSS", xs[1::2])):
        line = f"sources.{net} = [{', '.join(points(sites))}]"
        updated, count = re.subn(rf"^sources\.{net} = \[.*\]$", line, updated, flags=re.M)
        if count != 1:
            sys.exit(f"{args.toml}: expected one sources.{net} line, found {count}")

    if args.check:
        if updated != text:
            sys.exit(f"{args.toml}: feed points differ from scripts/bump_sites.py")
        return
    open(args.toml, "w").write(updated)


if __name__ == "__main__":
    main()
