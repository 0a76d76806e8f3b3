#!/usr/bin/env python3
import argparse
import collections
import math
import os
import pathlib
import re

PREFIX = "sky130_fd_sc_hd__"
BUDGET_PCT = 15.0
PHYSICAL = {"WELLTAP", "SPACER", "ENDCAP"}

Macro = collections.namedtuple("Macro", "kind subkind width outputs")


def read_lef(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", body)
            if not kind:
                continue
            size = re.search(r"SIZE\s+([\d.]+)\s+BY", body)
            outputs = {pin for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M)
                       if re.search(r"DIRECTION\s+OUTPUT", pin_body)}
            cells[name] = Macro(kind.group(1), kind.group(2) or "", float(size.group(1)) if size else 0.0, outputs)
    return cells


class Layout:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        if not units:
            raise SystemExit(f"eco_count.py: no UNITS DISTANCE MICRONS in {path}")
        self.units = int(units.group(1))

        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise SystemExit(f"eco_count.py: no COMPONENTS in {path}")
        self.components = {}
        for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section.group(1), re.M):
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            self.components[name] = (master, place.groups() if place else None)

        # Only the connections of clock nets are kept: (net, pin) for each instance.
        section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
        if not section:
            raise SystemExit(f"eco_count.py: no NETS in {path}")
        self.clock_pins = collections.defaultdict(set)
        statement = re.compile(r"^\s*-\s+(\S+)\s+((?:\(\s*\S+\s+\S+\s*\)\s*)*)"
                               r"((?:\+\s+(?:USE|NONDEFAULTRULE|SOURCE|WEIGHT)\s+\S+\s*)*)", re.M)
        for net, pins, attributes in statement.findall(section.group(1)):
            if not re.search(r"USE\s+CLOCK", attributes):
                continue
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins):
                if instance != "PIN":
                    self.clock_pins[instance].add((net, pin))

    def clock_drivers(self, cells):
        drivers = set()
        for name, pins in self.clock_pins.items():
            outputs = cells[self.components[name][0]].outputs
            if any(pin in outputs for _, pin in pins):
                drivers.add(name)
        return drivers

    def distance(self, name, other):
        (x0, y0, _), (x1, y1, _) = self.components[name][1], other.components[name][1]
        return math.hypot(int(x1) - int(x0), int(y1) - int(y0)) / self.units


# Standard cells are the core cells less taps and fillers, and decap, which holds no logic.
def standard(layout, cells):
    kept = {}
    for name, (master, place) in layout.components.items():
        if master not in cells:
            raise SystemExit(f"eco_count.py: no LEF for {master} in {layout.path}")
        cell = cells[master]
        if cell.kind == "CORE" and cell.subkind not in PHYSICAL and "decap" not in master and "fill" not in master:
            kept[name] = (master, place)
    return kept


def short(master):
    return master[len(PREFIX):] if master.startswith(PREFIX) else master


def unescaped(name):
    return name.replace("\\", "")


# A split gate is placed in the footprint of the banned cell that it replaces, so an added cell
# there counts as a replacement and every other added cell as repair.
def replacements(banned_names, start, final, added, cells, units):
    rows = {}
    for master in banned_names:
        rows[master] = {"before": 0, "by": collections.Counter(), "moved": 0, "largest": 0.0}
    rows_of_added = collections.defaultdict(list)
    for name in added:
        if final[name][1]:
            x, y, _ = final[name][1]
            rows_of_added[int(y)].append((int(x), name))
    taken = set()
    for name, (master, place) in start.items():
        if master not in rows:
            continue
        row = rows[master]
        row["before"] += 1
        if name not in final:
            row["by"]["removed"] += 1
            continue
        row["by"][short(final[name][0])] += 1
        if place and final[name][1] != place:
            row["moved"] += 1
            x0, y0 = int(place[0]), int(place[1])
            x1, y1 = int(final[name][1][0]), int(final[name][1][1])
            row["largest"] = max(row["largest"], math.hypot(x1 - x0, y1 - y0) / units)
        if place:
            left = int(place[0])
            right = left + round(cells[master].width * units)
            for x, other in rows_of_added[int(place[1])]:
                if left <= x < right and other not in taken:
                    taken.add(other)
                    row["by"][short(final[other][0])] += 1
    repair = collections.Counter(short(final[name][0]) for name in added if name not in taken)
    return rows, repair


def write_table(path, script, args, rows, repair, counts):
    lines = [
        f".. Generated by {script} from {args.start} (before the ECO) and",
        f"   {args.final} (after it).",
        "",
        ".. list-table:: Banned cells of the kit update and their replacements",
        "   :header-rows: 1",
        "",
        "   * - Banned cell",
        "     - Instances before",
        "     - Replaced by",
        "     - Moved",
        "     - Largest move (um)",
    ]
    for master, row in rows.items():
        ranked = sorted(row["by"].items(), key=lambda item: (-item[1], item[0]))
        by = ", ".join(f"{cell} {number:,}" for cell, number in ranked)
        lines += [
            f"   * - {short(master)}",
            f"     - {row['before']:,}",
            f"     - {by or 'none'}",
            f"     - {row['moved']:,}",
            f"     - {row['largest']:.2f}",
        ]
    lines += [
        "",
        ".. list-table:: Cells added by slew and hold repair",
        "   :header-rows: 1",
        "",
        "   * - Cell",
        "     - Added",
    ]
    for cell, number in sorted(repair.items(), key=lambda item: (-item[1], item[0])):
        lines += [f"   * - {cell}", f"     - {number:,}"]
    lines += ["   * - Total", f"     - {sum(repair.values()):,}"]
    lines += [
        "",
        ".. list-table:: Changed instances",
        "   :header-rows: 1",
        "",
        "   * - Figure",
        "     - Value",
        "   * - Standard cells before",
        f"     - {counts['start']:,}",
        "   * - Standard cells after",
        f"     - {counts['final']:,}",
        "   * - Added",
        f"     - {counts['added']:,}",
        "   * - Removed",
        f"     - {counts['removed']:,}",
        "   * - Resized",
        f"     - {counts['resized']:,}",
        "   * - Moved",
        f"     - {counts['moved']:,}",
        "   * - Changed instances",
        f"     - {counts['changed']:,}",
        "   * - Share of standard-cell instances",
        f"     - {counts['share']:.2f}% (under {BUDGET_PCT:g}%)",
        "   * - Banned cells left",
        f"     - {counts['left']:,}",
        "",
    ]
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the base layout")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--banned", required=True, help="the kit update's list of banned cells")
    parser.add_argument("--list", help="file for every changed cell, with its cell before and after")
    parser.add_argument("--table", help="reStructuredText table of the replaced banned cells, for the hand-off")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    banned_names = open(args.banned).read().split()
    banned = set(banned_names)
    start_layout, final_layout = Layout(args.start), Layout(args.final)
    start, final = standard(start_layout, cells), standard(final_layout, cells)

    added = final.keys() - start.keys()
    removed = start.keys() - final.keys()
    kept = start.keys() & final.keys()
    resized = {name for name in kept if start[name][0] != final[name][0]}
    moved = {name for name in kept if start[name][1] != final[name][1]}
    reconnected = {name for name in kept
                   if start_layout.clock_pins.get(name, set()) != final_layout.clock_pins.get(name, set())}
    changed = added | removed | resized | moved | reconnected
    share = 100.0 * len(changed) / len(start)
    left = sum(1 for master, _ in final.values() if master in banned)

    print(f"standard_cells_start {len(start)}")
    print(f"standard_cells_final {len(final)}")
    for label, design in (("start", start), ("final", final)):
        count = collections.Counter(master for master, _ in design.values() if master in banned)
        print(f"banned_cells_{label} {sum(count.values())}")
        for master, number in sorted(count.items()):
            print(f"banned_{label} {short(master)} {number}")
    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_resized {len(resized)}")
    print(f"cells_moved {len(moved)}")
    print(f"cells_reconnected {len(reconnected)}")
    print(f"cells_changed {len(changed)}")
    print(f"changed_share_pct {share:.2f}")
    for master, number in collections.Counter(final[name][0] for name in added).most_common():
        print(f"added {short(master)} {number}")
    for name in sorted(moved):
        print(f"moved {name} {short(start[name][0])} {' '.join(start[name][1])} to {' '.join(final[name][1])}"
              f" {start_layout.distance(name, final_layout):.2f} um")

    # The sign-off frozen check judges placement (start cells moved or removed) and the clock
    # tree (its cells, places and sinks), so its except list holds exactly these instances.
    tree = start_layout.clock_drivers(cells)
    on_clock = start_layout.clock_pins.keys() | final_layout.clock_pins.keys()
    reasons = {}
    for name in sorted(moved | removed):
        reasons[name] = "removed" if name in removed else f"moved {start_layout.distance(name, final_layout):.2f} um"
    for name in sorted(on_clock):
        why = []
        if name in tree and name in resized:
            why.append(f"clock cell {short(start[name][0])} to {short(final[name][0])}")
        if start_layout.clock_pins.get(name, set()) != final_layout.clock_pins.get(name, set()):
            why.append("added on the clock network" if name not in start_layout.components else "clock connection changed")
        if why:
            reasons[name] = ", ".join(why + ([reasons[name]] if name in reasons else []))
    print(f"frozen_except {len(reasons)}")
    for name, why in sorted(reasons.items()):
        print(f"except {unescaped(name)} {why}")

    if args.list:
        with open(args.list, "w") as out:
            out.write("instance\tchange\tstart\tfinal\n")
            for name in sorted(changed):
                kinds = [word for word, names in (("added", added), ("removed", removed), ("resized", resized),
                                                 ("moved", moved)) if name in names]
                before = short(start[name][0]) if name in start else "-"
                after = short(final[name][0]) if name in final else "-"
                out.write(f"{name}\t{'+'.join(kinds)}\t{before}\t{after}\n")

    # Macros are compared outside the standard cells, by place and orientation.
    start_all, final_all = start_layout.components, final_layout.components
    macros = [name for name, (master, _) in start_all.items() if cells[master].kind == "BLOCK"]
    shifted = [name for name in macros if final_all.get(name) != start_all[name]]

    faults = []
    if left:
        faults.append(f"banned cells remain: {left}")
    if share >= BUDGET_PCT:
        faults.append(f"changed cells are {share:.2f}% of the standard cells, not under {BUDGET_PCT:g}%")
    if shifted:
        faults.append(f"macros moved: {', '.join(shifted)}")
    for fault in faults:
        print(f"FAIL {fault}")

    # A table that fails the count must not reach the hand-off, so an old one is removed.
    if args.table:
        if faults:
            pathlib.Path(args.table).unlink(missing_ok=True)
        else:
            rows, repair = replacements(banned_names, start, final, added, cells, start_layout.units)
            counts = {"start": len(start), "final": len(final), "added": len(added), "removed": len(removed),
                      "resized": len(resized), "moved": len(moved), "changed": len(changed), "share": share, "left": left}
            write_table(args.table, os.path.relpath(__file__), args, rows, repair, counts)
    if faults:
        raise SystemExit(1)
    print(f"PASS {len(macros)} macros in place, no banned cell, {share:.2f}% of standard cells changed")


if __name__ == "__main__":
    main()
