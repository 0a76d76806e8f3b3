#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
from eco_count import CellCount

LIMIT_PCT = 8.0               # the specification's limit, of standard-cell area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="name of the layout in the messages")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    count = CellCount(args.def_file, args.lef)
    share = count.hold_share_pct
    print(f"hold_buffers: {args.layout} {count.hold_count:,} hold buffers of {count.hold_area:,.0f} um2, "
          f"{count.instances:,} standard cells of {count.area:,.0f} um2")
    if share >= LIMIT_PCT:
        print(f"hold_buffers: FAIL {args.layout} hold buffers take {share:.2f}% of the standard-cell area, "
              f"not under the specification's limit of {LIMIT_PCT:g}%")
        sys.exit(1)
    print(f"hold_buffers: {args.layout} passes, {share:.2f}% of the standard-cell area "
          f"against the specification's limit of {LIMIT_PCT:g}%")


if __name__ == "__main__":
    main()
