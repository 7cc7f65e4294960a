#!/usr/bin/env python3
"""Keep a build folder's results across a new checkout: the flow's date rules then redo a stage only when the
content of one of its inputs has changed.

A new checkout gives every file the date of the checkout, which is newer than every result of a build folder that
was kept, so ORFS would rebuild everything. 'record' writes the SHA-256 and date of every file that git tracks to
build/input_dates.tsv; 'restore' gives each tracked file whose content equals its recorded content its recorded
date again, and leaves every other file as it is. make signoff runs restore and then record before its first step.
"""
import argparse
import hashlib
import os
import subprocess
import sys


def tracked(root):
    out = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True, capture_output=True).stdout
    return [p for p in out.decode().split("\0") if p]


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def record(root, table):
    rows = []
    for rel in tracked(root):
        path = os.path.join(root, rel)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        rows.append(f"{digest(path)}\t{os.stat(path).st_mtime_ns}\t{rel}\n")
    os.makedirs(os.path.dirname(table), exist_ok=True)
    with open(table + ".new", "w") as f:
        f.writelines(rows)
    os.replace(table + ".new", table)
    print(f"input dates: recorded {len(rows)} files in {table}")


def restore(root, table):
    if not os.path.exists(table):
        print(f"input dates: no {table}, nothing to restore")
        return 0
    kept = changed = 0
    with open(table) as f:
        for number, line in enumerate(f, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or len(fields[0]) != 64 or not fields[1].isdigit():
                print(f"ERROR: {table} line {number} is not 'sha256<TAB>mtime_ns<TAB>path'", file=sys.stderr)
                return 1
            sha, mtime, rel = fields[0], int(fields[1]), fields[2]
            path = os.path.join(root, rel)
            if os.path.islink(path) or not os.path.isfile(path) or digest(path) != sha:
                changed += 1
                continue
            if os.stat(path).st_mtime_ns > mtime:
                os.utime(path, ns=(mtime, mtime))
            kept += 1
    print(f"input dates: {kept} files with their recorded content take their recorded dates, {changed} differ or are gone")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["record", "restore"])
    parser.add_argument("--root", default=".")
    parser.add_argument("--table", default="build/input_dates.tsv")
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    table = os.path.join(root, args.table)
    if args.action == "record":
        record(root, table)
        return 0
    return restore(root, table)


if __name__ == "__main__":
    sys.exit(main())
