#!/usr/bin/env python3
import argparse

import klayout.db as kdb

# sky130 metal layers: pin shapes are streamed on datatype 16, drawn metal is datatype 20.
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"gds_pins.py: no cell {args.top} in {args.gds}")

    # The block's port shapes lie on the pin datatype only, so a wire at the level above would
    # end on no metal. Each is drawn again as metal in the top cell alone.
    copied = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING)
        shapes = top.shapes(pin_layer)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing_layer).insert(shape)
                copied += 1
    if copied == 0:
        raise SystemExit(f"gds_pins.py: no pin shape found in {args.top}")
    layout.write(args.out)
    print(f"gds_pins: {copied} pin shapes drawn as metal in {args.top}")


if __name__ == "__main__":
    main()
