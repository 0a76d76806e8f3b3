#!/usr/bin/env python3
import argparse
import collections
import re

PREFIX = "sky130_fd_sc_hd__"
BUDGET_PCT = 15.0
PHYSICAL = {"WELLTAP", "SPACER", "ENDCAP"}


def read_lef(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", body)
            if kind:
                cells[name] = (kind.group(1), kind.group(2) or "")
    return cells


def read_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"eco_count.py: no COMPONENTS in {path}")
    found = {}
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section.group(1), re.M):
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        found[name] = (master, place.groups() if place else None)
    return found


# Standard cells are the core cells less taps and fillers, and decap, which holds no logic.
def standard(components, cells, path):
    kept = {}
    for name, (master, place) in components.items():
        if master not in cells:
            raise SystemExit(f"eco_count.py: no LEF for {master} in {path}")
        kind, subkind = cells[master]
        if kind == "CORE" and subkind not in PHYSICAL and "decap" not in master and "fill" not in master:
            kept[name] = (master, place)
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the base layout")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--banned", required=True, help="the kit update's list of banned cells")
    parser.add_argument("--list", help="file for every changed cell, with its cell before and after")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    banned = set(open(args.banned).read().split())
    start_all, final_all = read_components(args.start), read_components(args.final)
    start, final = standard(start_all, cells, args.start), standard(final_all, cells, args.final)

    added = final.keys() - start.keys()
    removed = start.keys() - final.keys()
    kept = start.keys() & final.keys()
    resized = {name for name in kept if start[name][0] != final[name][0]}
    moved = {name for name in kept if start[name][1] != final[name][1]}
    changed = added | removed | resized | moved
    share = 100.0 * len(changed) / len(start)

    print(f"standard_cells_start {len(start)}")
    print(f"standard_cells_final {len(final)}")
    for label, design in (("start", start), ("final", final)):
        count = collections.Counter(master for master, _ in design.values() if master in banned)
        print(f"banned_cells_{label} {sum(count.values())}")
        for master, number in sorted(count.items()):
            print(f"banned_{label} {master[len(PREFIX):]} {number}")
    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_resized {len(resized)}")
    print(f"cells_moved {len(moved)}")
    print(f"cells_changed {len(changed)}")
    print(f"changed_share_pct {share:.2f}")
    for master, number in collections.Counter(final[name][0] for name in added).most_common():
        print(f"added {master[len(PREFIX):]} {number}")
    for name in sorted(moved):
        print(f"moved {name} {start[name][0][len(PREFIX):]} {' '.join(start[name][1])} to {' '.join(final[name][1])}")

    if args.list:
        with open(args.list, "w") as out:
            out.write("instance\tchange\tstart\tfinal\n")
            for name in sorted(changed):
                kinds = [word for word, names in (("added", added), ("removed", removed), ("resized", resized),
                                                 ("moved", moved)) if name in names]
                before = start[name][0][len(PREFIX):] if name in start else "-"
                after = final[name][0][len(PREFIX):] if name in final else "-"
                out.write(f"{name}\t{'+'.join(kinds)}\t{before}\t{after}\n")

    # Macros are compared outside the standard cells, by place and orientation.
    macros = [name for name, (master, _) in start_all.items() if cells.get(master, ("",))[0] == "BLOCK"]
    shifted = [name for name in macros if final_all.get(name) != start_all[name]]

    faults = []
    if left := sum(1 for master, _ in final.values() if master in banned):
        faults.append(f"banned cells remain: {left}")
    if share >= BUDGET_PCT:
        faults.append(f"changed cells are {share:.2f}% of the standard cells, not under {BUDGET_PCT:g}%")
    if shifted:
        faults.append(f"macros moved: {', '.join(shifted)}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        raise SystemExit(1)
    print(f"PASS {len(macros)} macros in place, no banned cell, {share:.2f}% of standard cells changed")


if __name__ == "__main__":
    main()
