#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

PREFIX = "sky130_fd_sc_hd__"

# A name with a size bans that cell alone, a name without one bans every size of it.
BANNED = ["dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s", "dlymetal6s4s", "dlymetal6s6s",
          "clkbuf_1", "mux4_1", "xor3", "xnor3"]

LOWER_METALS = ["met1", "met2", "met3"]
UPPER_METALS = ["met4", "met5"]


class Figures:
    """A file's text with the places of the figures that the update may raise."""

    def __init__(self, text):
        self.text = text.splitlines()
        self.lines = [line.split() for line in self.text]
        self.raised = {}  # (line, word): factor

    def raise_at(self, line, word, factor):
        self.raised[(line, word)] = factor


# CAPACITANCE FIGURES BY FILE KIND

def tech_lef_figures(text, factors):
    figures = Figures(text)
    layer = None
    for number, words in enumerate(figures.lines):
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) == 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer in factors and words[:1] == ["EDGECAPACITANCE"]:
            figures.raise_at(number, 1, factors[layer])
        elif layer in factors and words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
            figures.raise_at(number, 2, factors[layer])
    return figures


def routing_layers(tech_lef):
    layers, layer = [], None
    for line in tech_lef.splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif words == ["TYPE", "ROUTING", ";"]:
            layers.append(layer)
    return layers


# The rules number the routing layers from 1 (li1). In a DIST row of a capacitance table the
# second and third figures are coupling and fringe capacitance, and the last is resistance.
# RESOVER tables hold resistance alone.
def rules_figures(text, factors, layers):
    figures = Figures(text)
    layer = table = None
    inside = False
    for number, words in enumerate(figures.lines):
        if words[:1] == ["LayerCount"] and int(words[1]) != len(layers):
            raise SystemExit(f"kit_update.py: the rules count {words[1]} layers, the technology LEF {len(layers)}")
        if len(words) >= 3 and words[0] == "Metal":
            layer, table = layers[int(words[1]) - 1], words[2]
        elif words[:1] == ["DIST"]:
            inside = True
        elif words == ["END", "DIST"]:
            inside = False
        elif inside and layer in factors and table != "RESOVER":
            figures.raise_at(number, 1, factors[layer])
            figures.raise_at(number, 2, factors[layer])
    return figures


def layer_rc_figures(text, factors):
    figures = Figures(text)
    for number, words in enumerate(figures.lines):
        if words[:1] == ["set_layer_rc"] and "-layer" in words and "-capacitance" in words:
            layer = words[words.index("-layer") + 1]
            if layer in factors:
                figures.raise_at(number, words.index("-capacitance") + 1, factors[layer])
    return figures


# DERIVED TEXT

# Only the raised figures are rewritten, so the layout of each line stays as the kit has it.
def derived(figures):
    lines = list(figures.text)
    for (number, word), factor in sorted(figures.raised.items(), reverse=True):
        span = list(re.finditer(r"\S+", lines[number]))[word].span()
        value = f"{float(figures.lines[number][word]) * factor:.6g}"
        lines[number] = lines[number][:span[0]] + value + lines[number][span[1]:]
    return "\n".join(lines) + "\n"


# Every figure that differs must be one of the capacitances named above, raised by its layer's
# factor, and larger than before. Everything else must be as the kit has it.
def faults_of(name, figures, text):
    faults = []
    new_lines = [line.split() for line in text.splitlines()]
    if len(new_lines) != len(figures.lines):
        return [f"{name}: {len(new_lines)} lines, the kit's file {len(figures.lines)}"]
    for number, (old, new) in enumerate(zip(figures.lines, new_lines)):
        if len(old) != len(new):
            faults.append(f"{name}:{number + 1}: the words differ from the kit's")
            continue
        for word, (before, after) in enumerate(zip(old, new)):
            factor = figures.raised.get((number, word))
            if factor is None:
                if before != after:
                    faults.append(f"{name}:{number + 1}: {before} became {after}, which the update does not change")
                continue
            was, now = float(before), float(after)
            if was == 0 and now == 0:
                continue
            if now <= was:
                faults.append(f"{name}:{number + 1}: capacitance falls or stays, {before} became {after}")
            elif abs(now / was - factor) > 2e-5:
                faults.append(f"{name}:{number + 1}: capacitance rises {now / was:.5f} times, not {factor}")
    return faults


# BANNED CELLS

def kit_cells(paths):
    cells = set()
    for path in paths:
        cells.update(re.findall(r"^MACRO\s+(\S+)", pathlib.Path(path).read_text(), re.M))
    return cells


def banned_cells(cells):
    found, faults = [], []
    for name in BANNED:
        pattern = name if re.search(r"_\d+$", name) else rf"{name}_\d+"
        sizes = sorted(cell for cell in cells if re.fullmatch(PREFIX + pattern, cell))
        if not sizes:
            faults.append(f"no cell of the kit is named {name}")
        found += sizes
    return found, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--rules", nargs="+", required=True, help="the kit's OpenRCX rules, each kept under its own name")
    parser.add_argument("--layer-rc", required=True, help="the platform's set_layer_rc script")
    parser.add_argument("--lower-factor", type=float, default=1.15, help="wire capacitance on met1 to met3")
    parser.add_argument("--upper-factor", type=float, default=1.08, help="wire capacitance on met4 and met5")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    factors = dict.fromkeys(LOWER_METALS, args.lower_factor) | dict.fromkeys(UPPER_METALS, args.upper_factor)
    tech_lef = pathlib.Path(args.tech_lef).read_text()
    layers = routing_layers(tech_lef)
    if missing := [layer for layer in factors if layer not in layers]:
        raise SystemExit(f"kit_update.py: the technology LEF has no routing layer {', '.join(missing)}")

    outputs = {"sky130_fd_sc_hd_eco.tlef": tech_lef_figures(tech_lef, factors),
               "set_layer_rc.tcl": layer_rc_figures(pathlib.Path(args.layer_rc).read_text(), factors)}
    for path in args.rules:
        outputs[pathlib.Path(path).name] = rules_figures(pathlib.Path(path).read_text(), factors, layers)

    faults = []
    for name, figures in outputs.items():
        if not figures.raised:
            faults.append(f"{name}: no capacitance of met1 to met5 found")
    texts = {name: derived(figures) for name, figures in outputs.items()}
    for name, figures in outputs.items():
        faults += faults_of(name, figures, texts[name])

    banned, missing = banned_cells(kit_cells(args.cell_lef))
    faults += missing

    if faults:
        for fault in faults[:20]:
            print(f"kit_update: {fault}", file=sys.stderr)
        raise SystemExit(f"kit_update: FAIL, {len(faults)} faults; nothing written")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        (out / name).write_text(text)
    (out / "banned_cells.txt").write_text("".join(f"{cell}\n" for cell in banned))
    raised = sum(len(figures.raised) for figures in outputs.values())
    print(f"kit_update: {len(banned)} banned cells, {raised} capacitance figures raised in {len(outputs)} files")


if __name__ == "__main__":
    main()
