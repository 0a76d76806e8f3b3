#!/usr/bin/env python3
import argparse
import math
import pathlib
import re

ASPECT = 1.5                  # outline width over height
UTILIZATION = 0.45            # cells and macros over the core less the keep-out
KEEPOUT_SHARE = 0.2           # keep-out side over the die width
MARGIN_X = 5.52               # core inset, 12 sites
MARGIN_Y = 5.44               # core inset, 2 rows
WEST_STRIP = 150.0            # I/Q capture strip west of the rows
MACRO_GAP = 60.0              # channel between macros in a row
BAND1_SHARE = 0.55            # of the height left to bands 0 and 1
STRAP_GRID = 6.9              # macro top edges sit just above a multiple of this
STRAP_OFFSET = 0.8
SOUTH_SPAN = 800.0            # south pins around the centre
MANUFACTURING_GRID = 0.005

# ROWS BY CHANNEL COUNT
# West to east, each macro with the side that its port-0 data faces. Three channels: channels 0
# and 2 work in band 1 and channel 1 in band 2, and bank B's spare port 1 faces the keep-out.
# Four channels: channels 0 and 2 in band 1, channel 1 in band 0 and channel 3 in band 2, so that
# every channel's bank port, sample-buffer read port and survivor write port face its own band.
# Every port is in use there, so the sample buffer under the keep-out turns its write port up to
# a wider channel below the keep-out, which the capture registers of the west strip reach.
ROWS = {
    3: {"row_2": [("coefficient_bank", 1, "down"), ("sample_buffer", 1, "down"),
                  ("coefficient_bank", 0, "down"), ("survivor_memory", 1, "up")],
        "row_1": [("sample_buffer", 2, "down"), ("survivor_memory", 2, "up"),
                  ("sample_buffer", 0, "down"), ("survivor_memory", 0, "up")],
        "keepout_clearance": 20.0},
    4: {"row_2": [("sample_buffer", 2, "up"), ("survivor_memory", 2, "down"), ("coefficient_bank", 1, "down"),
                  ("sample_buffer", 3, "down"), ("survivor_memory", 3, "up")],
        "row_1": [("sample_buffer", 1, "up"), ("survivor_memory", 1, "down"), ("coefficient_bank", 0, "up"),
                  ("sample_buffer", 0, "down"), ("survivor_memory", 0, "up")],
        "keepout_clearance": 60.0},
}
MACRO_OF_ROLE = {"coefficient_bank": "sky130_sram_2kbyte_1rw1r_32x512_8",
                 "sample_buffer": "sky130_sram_2kbyte_1rw1r_32x512_8",
                 "survivor_memory": "sky130_sram_1kbyte_1rw1r_32x256_8"}


def read_lef_sizes(paths):
    sizes = {}
    kinds = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                kinds[name] = kind.group(1) if kind else "CORE"
    return sizes, kinds


def read_netlist_masters(path):
    counts = {}
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in instance.finditer(pathlib.Path(path).read_text()):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def solve_width(area):
    # Core less keep-out, with the keep-out square in the die's north-west corner.
    low, high = 100.0, 20000.0
    for _ in range(100):
        width = (low + high) / 2
        height = width / ASPECT
        keepout = KEEPOUT_SHARE * width
        free = (width - 2 * MARGIN_X) * (height - 2 * MARGIN_Y) - (keepout - MARGIN_X) * (keepout - MARGIN_Y)
        if free < area:
            low = width
        else:
            high = width
    return high


def top_on_strap_grid(top):
    return round(math.floor((top - STRAP_OFFSET) / STRAP_GRID) * STRAP_GRID + STRAP_OFFSET, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mk", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--channels", type=int, default=3, choices=sorted(ROWS))
    parser.add_argument("--frozen-width", type=float, help="die width of the outline that the limits hold")
    args = parser.parse_args()
    ROW_1, ROW_2 = ROWS[args.channels]["row_1"], ROWS[args.channels]["row_2"]
    keepout_clearance = ROWS[args.channels]["keepout_clearance"]

    sizes, kinds = read_lef_sizes(args.lef)
    counts = read_netlist_masters(args.netlist)
    missing = sorted(master for master in counts if master not in sizes)
    if missing:
        raise SystemExit(f"floorplan.py: no LEF for {', '.join(missing)}")

    # AREA
    cell_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in counts.items() if kinds[m] == "CORE")
    macro_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in counts.items() if kinds[m] == "BLOCK")
    cells = sum(n for m, n in counts.items() if kinds[m] == "CORE")
    macros = sum(n for m, n in counts.items() if kinds[m] == "BLOCK")
    if macros != len(ROW_1) + len(ROW_2):
        raise SystemExit(f"floorplan.py: {macros} macros in the netlist, the rows hold {len(ROW_1) + len(ROW_2)}")

    # OUTLINE
    width = snap(solve_width((cell_area + macro_area) / UTILIZATION), 2 * 0.46)

    # Once the outline has joined the limits, a netlist that would need a wider die keeps the
    # frozen one and starts at a higher utilization.
    if args.frozen_width is not None:
        width = min(width, args.frozen_width)
    height = snap(width / ASPECT, 2 * 2.72)
    keepout = snap_up(KEEPOUT_SHARE * width, 0.46)
    core = (MARGIN_X, MARGIN_Y, snap_down(width - MARGIN_X, 0.46), snap_down(height - MARGIN_Y, 2.72))
    keepout_box = (0.0, round(height - keepout, 3), keepout, height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_in_core = (keepout_box[2] - core[0]) * (core[3] - keepout_box[1])
    utilization = (cell_area + macro_area) / (core_area - keepout_in_core)

    # MACRO ROWS
    row_2_top = top_on_strap_grid(keepout_box[1] - keepout_clearance)
    row_2_bottom = row_2_top - max(sizes[MACRO_OF_ROLE[r]][1] for r, _, _ in ROW_2)
    row_1_height = max(sizes[MACRO_OF_ROLE[r]][1] for r, _, _ in ROW_1)
    bands = row_2_bottom - core[1] - row_1_height
    row_1_top = top_on_strap_grid(row_2_bottom - BAND1_SHARE * bands)
    row_1_bottom = row_1_top - row_1_height

    slots = []
    for top, row in ((row_2_top, ROW_2), (row_1_top, ROW_1)):
        x = core[0] + WEST_STRIP
        for role, index, faces in row:
            w, h = sizes[MACRO_OF_ROLE[role]]
            slots.append((role, index, snap(x, 0.46), top, faces))
            x += w + MACRO_GAP
        if x - MACRO_GAP > core[2]:
            raise SystemExit(f"floorplan.py: a macro row ends at {x - MACRO_GAP:.1f}, past the core at {core[2]:.1f}")

    band_0 = (core[1], round(row_1_bottom, 3))
    band_1 = (row_1_top, round(row_2_bottom, 3))
    band_2 = (row_2_top, core[3])

    # OUTPUTS
    pathlib.Path(args.mk).write_text(
        f"export DIE_AREA = 0 0 {width} {height}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n")

    lines = [
        f"set floorplan_die {{0 0 {width} {height}}}",
        f"set floorplan_core {{{' '.join(str(v) for v in core)}}}",
        f"set floorplan_keepout {{{' '.join(str(v) for v in keepout_box)}}}",
        f"set floorplan_bands {{{band_0[0]} {band_0[1]} {band_1[0]} {band_1[1]} {band_2[0]} {band_2[1]}}}",
        f"set floorplan_south_span {SOUTH_SPAN}",
        "set floorplan_slots {",
    ]
    lines += [f"    {{{role} {index} {x} {top} {faces}}}" for role, index, x, top, faces in slots]
    lines.append("}")
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")

    pathlib.Path(args.report).write_text(
        f"cells {cells}\n"
        f"cell_area_um2 {cell_area:.0f}\n"
        f"macros {macros}\n"
        f"macro_area_um2 {macro_area:.0f}\n"
        f"die_um {width} x {height}\n"
        f"keepout_um {keepout}\n"
        f"utilization {utilization:.4f}\n")


if __name__ == "__main__":
    main()
