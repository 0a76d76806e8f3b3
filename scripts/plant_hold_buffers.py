#!/usr/bin/env python3
import argparse
import math
import pathlib
import re

from check_hold_buffers import LIMIT_PCT, CellCount

BUFFER = "sky130_fd_sc_hd__clkdlybuf4s50_1"


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with hold buffers added up to the limit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Just enough buffers are added to take the share to the limit, which the check must refuse.
    count = CellCount(args.def_file, args.lef)
    area = count.cells[BUFFER][0]
    added = max(1, math.ceil((LIMIT_PCT * count.area - 100.0 * count.hold_area) / ((100.0 - LIMIT_PCT) * area)))
    while 100.0 * (count.hold_area + added * area) / (count.area + added * area) < LIMIT_PCT:
        added += 1

    text = pathlib.Path(args.def_file).read_text()
    header = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.index("\nEND COMPONENTS", header.end())
    lines = "".join(f"\n    - hold_planted_{index} {BUFFER} + UNPLACED ;" for index in range(added))
    total = int(header.group(1)) + added
    planted = text[:header.start()] + f"COMPONENTS {total} ;" + text[header.end():end] + lines + text[end:]
    pathlib.Path(args.out).write_text(planted)
    print(f"plant_hold_buffers: {added:,} unplaced {BUFFER} added to {count.hold_count:,} hold buffers")


if __name__ == "__main__":
    main()
