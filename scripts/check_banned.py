#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True, help="the updated kit's list of banned cells")
    parser.add_argument("--netlist", nargs="+", required=True)
    args = parser.parse_args()

    banned = set(pathlib.Path(args.banned).read_text().split())
    if not banned:
        sys.exit(f"FAIL {args.banned} names no banned cell")
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    failures = 0
    for path in args.netlist:
        masters = collections.Counter(match.group(1) for match in instance.finditer(pathlib.Path(path).read_text()))
        if not masters:
            print(f"FAIL {path}: no kit cell found")
            failures += 1
            continue
        found = {master: count for master, count in masters.items() if master in banned}
        for master, count in sorted(found.items()):
            print(f"FAIL {path}: the banned {master} has {count} instance{'' if count == 1 else 's'}")
        failures += bool(found)
        if not found:
            print(f"PASS {path}: {sum(masters.values())} cells, none banned")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
