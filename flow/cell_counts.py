#!/usr/bin/env python3
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+\\?(\S+)\s*\(", re.M)


def unit_of(name):
    # A channel's units sit two levels down, as in u_channel[0].u_demod_channel.u_trellis.
    # A level that wraps the block in one instance (u_demod) counts below it.
    parts = name.split(".")
    if parts[0] == "u_demod" and len(parts) > 1:
        parts = parts[1:]
    if parts[0].startswith("u_channel[") and len(parts) > 3:
        return f"{parts[0]}.{parts[2]}"
    return parts[0] if len(parts) > 1 else "top"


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
