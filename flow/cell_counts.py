#!/usr/bin/env python3
import collections
import re
import sys

UNIT_DEPTH = {"u_channel": 3}   # u_channel[c].u_demod_channel.u_unit
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+\\?(\S+)\s*\(", re.M)


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    head = re.sub(r"\[\d+\]$", "", parts[0])
    depth = UNIT_DEPTH.get(head, 1)
    if len(parts) <= depth:
        return parts[0]
    unit = [parts[0]] + parts[depth - 1:depth] if depth > 1 else [parts[0]]
    return ".".join(unit)


def main():
    text = open(sys.argv[1]).read()
    units = collections.Counter()
    for master, name in INSTANCE.findall(text):
        if "sram" in master:
            continue
        units[unit_of(name)] += 1
    total = sum(units.values())
    width = max(len(unit) for unit in units)
    for unit, count in sorted(units.items()):
        print(f"{unit:<{width}}  {count:>7}")
    print(f"{'total':<{width}}  {total:>7}")


if __name__ == "__main__":
    main()
