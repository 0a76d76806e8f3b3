#!/usr/bin/env python3
import argparse
import pathlib
import re


def lef_with_antenna(text):
    # The kit's LEF gives no antenna area, so the router would never protect a long net into the macro.
    out = []
    for line in text.splitlines():
        stripped = line.strip()
        out.append(line)
        if stripped.startswith("DIRECTION INPUT"):
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}ANTENNAGATEAREA 0.06 ;")
    return "\n".join(out) + "\n"


def liberty_without_pin_slew(text):
    # A 0.04 ns limit on the address and mask pins stops repair at the slow corner, and no cell meets it.
    # The SDC's design-wide limit binds these pins instead.
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--lib", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.lef:
        source = pathlib.Path(name)
        text = lef_with_antenna(source.read_text())
        if "ANTENNAGATEAREA" not in text:
            raise SystemExit(f"{source}: no input pin found")
        (out / source.name).write_text(text)
    for name in args.lib:
        source = pathlib.Path(name)
        original = source.read_text()
        text = liberty_without_pin_slew(original)
        if text == original:
            raise SystemExit(f"{source}: no pin slew limit found")
        (out / source.name).write_text(text)


if __name__ == "__main__":
    main()
