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


# A component line that the pattern misses would drop out of the count, so the number found must
# equal the number that the section declares.
def read_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"eco_count.py: no COMPONENTS in {path}")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise SystemExit(f"eco_count.py: {len(components)} components read of the {section.group(1)} that {path} declares")
    return components


class CellCount:
    def __init__(self, def_file, lef_paths):
        self.cells = cells = read_lef(lef_paths)
        self.banned_masters = sorted(name for name in cells if name.startswith(PREFIX)
                                     and any(re.fullmatch(p, name[len(PREFIX):]) for p in BANNED))

        # Standard cells are the core cells less taps and fillers, and decap, which holds no logic.
        self.instances = 0
        self.area = 0.0
        self.hold_count = 0
        self.hold_area = 0.0
        self.banned = collections.Counter()
        self.hold_masters = collections.Counter()
        for name, master in read_components(def_file):
            if master not in cells:
                raise SystemExit(f"eco_count.py: no LEF for {master}")
            cell_area, kind, subkind = cells[master]
            if kind != "CORE" or subkind in PHYSICAL or "decap" in master or "fill" in master:
                continue
            self.instances += 1
            self.area += cell_area
            if master in self.banned_masters:
                self.banned[master] += 1
            if name.startswith(HOLD_PREFIX):
                self.hold_count += 1
                self.hold_area += cell_area
                self.hold_masters[master] += 1
        if not self.instances:
            raise SystemExit(f"eco_count.py: no standard cell in {def_file}")

    @property
    def hold_share_pct(self):
        return 100.0 * self.hold_area / self.area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    count = CellCount(args.def_file, args.lef)
    total_banned = sum(count.banned.values())
    print(f"standard_cells {count.instances}")
    print(f"standard_cell_area_um2 {count.area:.0f}")
    print(f"banned_cells {total_banned}")
    print(f"banned_share_pct {100.0 * total_banned / count.instances:.2f}")
    for master in count.banned_masters:
        print(f"banned {master[len(PREFIX):]} {count.banned[master]}")
    print(f"hold_buffers {count.hold_count}")
    print(f"hold_buffer_area_um2 {count.hold_area:.0f}")
    print(f"hold_area_share_pct {count.hold_share_pct:.2f}")
    for master, number in count.hold_masters.most_common():
        print(f"hold {master[len(PREFIX):]} {number}")


if __name__ == "__main__":
    main()
