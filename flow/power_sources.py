#!/usr/bin/env python3
import argparse
import re

INSET = 0.5       # um from the die edge, inside the strap
PER_LINE = 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    args = parser.parse_args()

    text = open(args.def_file).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (float(v) / dbu for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    keep_x0, keep_y0, keep_x1, keep_y1 = args.keepout

    def on_keepout(x, y):
        return keep_x0 <= x <= keep_x1 and keep_y0 <= y <= keep_y1

    # Straps on met4 and met5 that end on the die edge are fed there, as the SoC's ring would
    # feed them. The keep-out's outer edges lie on the die edge too, and feed nothing.
    for net in ("VDD", "VSS"):
        body = re.search(rf"^\s*- {net} .*?;\s*$", special, re.S | re.M).group(0)
        points = []
        stripe = re.compile(r"(met4|met5) \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")
        for layer, ax, ay, bx, by in stripe.findall(body):
            ax, ay = float(ax) / dbu, float(ay) / dbu
            bx = ax if bx == "*" else float(bx) / dbu
            by = ay if by == "*" else float(by) / dbu
            for x, y in ((ax, ay), (bx, by)):
                if layer == "met4" and y in (y0, y1):
                    point = (x, y0 + INSET if y == y0 else y1 - INSET)
                elif layer == "met5" and x in (x0, x1):
                    point = (x0 + INSET if x == x0 else x1 - INSET, y)
                else:
                    continue
                if not on_keepout(*point):
                    points.append((layer, round(point[0], 3), round(point[1], 3)))
        points = sorted(set(points))
        if not points:
            raise SystemExit(f"power_sources.py: no strap of {net} reaches the die edge")
        print(f"# {len(points)} strap ends of {net}")
        print(f"sources.{net} = [")
        for start in range(0, len(points), PER_LINE):
            row = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[start:start + PER_LINE])
            print(f"    {row},")
        print("]")


if __name__ == "__main__":
    main()
