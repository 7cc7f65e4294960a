#!/usr/bin/env python3
"""Writes the top's IR feed points into signoff/athi_ll.toml.

Each bump of the assumed array (doc/plan.rst, Power grid and IR drop) is a square pad over the three M9 straps
of its net that flow/athi_ll/pdn.tcl centres on the bump's column. The feed points are where the pad covers
those straps, on a 3 um grid along them. With --check the file is compared instead of written.
"""
import argparse
import re
import sys

BUMP_PITCH = 50.0
FIRST_ROW = 15.0
ROWS = 6
COLUMNS = 5
PAD = 16.0
STRAP_OFFSETS = (-6.0, 0.0, 6.0)
STEP = 3.0


def points(first_column):
    along = [k * STEP for k in range(-int(PAD / 2 // STEP), int(PAD / 2 // STEP) + 1)]
    result = []
    for column in range(COLUMNS):
        x = first_column + 2 * BUMP_PITCH * column
        for row in range(ROWS):
            y = FIRST_ROW + BUMP_PITCH * row
            for dx in STRAP_OFFSETS:
                for dy in along:
                    result.append(f'["M9", {x + dx:.1f}, {y + dy:.1f}]')
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("toml", nargs="?", default="signoff/athi_ll.toml")
    args = parser.parse_args()

    text = open(args.toml).read()
    updated = text
    for net, first in (("VDD", BUMP_PITCH / 2), ("VSS", 3 * BUMP_PITCH / 2)):
        line = f"sources.{net} = [{', '.join(points(first))}]"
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
