#!/usr/bin/env python3
import argparse
import collections
import re

# Cells that the late kit update bans, matched against every size that the kit's LEF holds.
BANNED = [r"dlygate4sd[123]_\d+", r"dlymetal6s[246]s_\d+", r"clkbuf_1", r"mux4_1", r"xor3_\d+", r"xnor3_\d+"]
PREFIX = "sky130_fd_sc_hd__"
HOLD_PREFIX = "hold"          # instances that hold repair adds
PHYSICAL = {"WELLTAP", "SPACER", "ENDCAP"}


def read_lef(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", body)
            if size and kind:
                cells[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1), kind.group(2) or "")
    return cells


def read_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"eco_count.py: no COMPONENTS in {path}")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    cells = read_lef(args.lef)
    banned_masters = sorted(name for name in cells
                            if name.startswith(PREFIX) and any(re.fullmatch(p, name[len(PREFIX):]) for p in BANNED))

    # Standard cells are the core cells less taps and fillers, and decap, which holds no logic.
    instances = 0
    area = 0.0
    hold_count = 0
    hold_area = 0.0
    banned = collections.Counter()
    hold_masters = collections.Counter()
    for name, master in read_components(args.def_file):
        if master not in cells:
            raise SystemExit(f"eco_count.py: no LEF for {master}")
        cell_area, kind, subkind = cells[master]
        if kind != "CORE" or subkind in PHYSICAL or "decap" in master or "fill" in master:
            continue
        instances += 1
        area += cell_area
        if master in banned_masters:
            banned[master] += 1
        if name.startswith(HOLD_PREFIX):
            hold_count += 1
            hold_area += cell_area
            hold_masters[master] += 1

    total_banned = sum(banned.values())
    print(f"standard_cells {instances}")
    print(f"standard_cell_area_um2 {area:.0f}")
    print(f"banned_cells {total_banned}")
    print(f"banned_share_pct {100.0 * total_banned / instances:.2f}")
    for master in banned_masters:
        print(f"banned {master[len(PREFIX):]} {banned[master]}")
    print(f"hold_buffers {hold_count}")
    print(f"hold_buffer_area_um2 {hold_area:.0f}")
    print(f"hold_area_share_pct {100.0 * hold_area / area:.2f}")
    for master, count in hold_masters.most_common():
        print(f"hold {master[len(PREFIX):]} {count}")


if __name__ == "__main__":
    main()
