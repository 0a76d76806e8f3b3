#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = open(args.lef).read()
    width, height = (float(v) for v in re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M).groups())

    # The keep-out is the placement blockage of the routed DEF, at the block's north-west corner.
    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not match:
        raise SystemExit("lef_keepout.py: no placement blockage in the DEF")
    x0, y0, x1, y1 = (float(v) / scale for v in match.groups())
    if x0 != 0 or abs(y1 - height) > 0.001:
        raise SystemExit(f"lef_keepout.py: the keep-out ({x0} {y0} {x1} {y1}) is not at the north-west corner")

    # Each layer's obstruction over the whole block becomes two, around the keep-out, so that the
    # SoC can place and wire the circuit that the keep-out is kept for.
    whole = re.compile(rf"^(\s*)RECT\s+0(?:\.0+)?\s+0(?:\.0+)?\s+{re.escape(f'{width:g}')}\s+{re.escape(f'{height:g}')}\s*;\s*$", re.M)
    obstruction = lef[lef.index("\n  OBS"):]
    count = len(whole.findall(obstruction))
    if count == 0:
        raise SystemExit("lef_keepout.py: no obstruction over the whole block")
    around = (lambda m: f"{m.group(1)}RECT 0 0 {width:g} {y0:g} ;\n"
                        f"{m.group(1)}RECT {x1:g} {y0:g} {width:g} {height:g} ;")
    out = lef[:lef.index("\n  OBS")] + whole.sub(around, obstruction)
    open(args.out, "w").write(out)
    print(f"lef_keepout: {count} layers opened over the keep-out, {x1:g} x {height - y0:g} um")


if __name__ == "__main__":
    main()
