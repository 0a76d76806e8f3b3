#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# One scan flop instance, from its cell name to the end of its pin list.
INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__sdf\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)


def pin(body, name):
    found = re.search(rf"\.{name}\(([^()]*)\)", body)
    return found.group(1).strip() if found else None


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain broken.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=["open", "skip"], required=True,
                        help="open: a flop's scan input tied low; skip: a flop's scan input taken past its predecessor")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    flops = list(INSTANCE.finditer(text))
    by_output = {pin(flop.group(3), "Q"): flop for flop in flops}

    # The flop is taken from the middle of the file, so it lies inside a chain.
    for flop in flops[len(flops) // 2:]:
        scan_input = pin(flop.group(3), "SCD")
        before = by_output.get(scan_input)
        if scan_input and (args.fault == "open" or before is not None):
            break
    else:
        sys.exit(f"plant_fault: no flop fit for the {args.fault} fault in {args.netlist}")

    new_input = "1'b0" if args.fault == "open" else pin(before.group(3), "SCD")
    body = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({new_input} )", flop.group(3), count=1)
    start, end = flop.span(3)
    pathlib.Path(args.out).write_text(text[:start] + body + text[end:])
    print(f"plant_fault: {flop.group(2)} takes SCD from {new_input} in place of {scan_input}")


if __name__ == "__main__":
    main()
