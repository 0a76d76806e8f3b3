#!/usr/bin/env python3
"""Routed length by layer, detour and coupling of some nets, from a routed DEF and its SPEF."""
import argparse
import re
import sys


def read_def(path, wanted):
    units = 1000
    places = {}
    nets = {}
    section = None
    current = None
    text = ""
    with open(path) as handle:
        for line in handle:
            word = line.split()[:1]
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components":
                text += line
                if line.rstrip().endswith(";"):
                    found = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
                    if found:
                        places[found.group(1)] = (int(found.group(2)) / units, int(found.group(3)) / units)
                    text = ""
            elif section == "nets":
                if word == ["-"]:
                    name = line.split()[1]
                    current = name if name in wanted else None
                    if current:
                        nets[current] = ""
                if current:
                    nets[current] += line
                    if line.rstrip().endswith(";"):
                        current = None
    return units, places, nets


def route_lengths(text, units):
    lengths = {}
    vias = 0
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+ ROUTED")[0])
    for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        last = None
        for x, y in points:
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            lengths[layer] = lengths.get(layer, 0.0) + (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
            last = point
        vias += len([via for via in re.findall(r"\)\s+([A-Za-z_]\w*)", segment) if via not in ("NEW", "RECT")])
    return lengths, vias, pins


def read_spef(path, wanted):
    names = {}
    figures = {}
    current = None
    section = None
    scale = 1.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1e-3, "PF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
            if line.startswith("*D_NET"):
                section = "net"
                token = line.split()[1]
                name = names.get(token, token).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    figures[current] = {"ground": 0.0, "coupling": 0.0, "resistance": 0.0}
            elif current and line.startswith("*CAP"):
                section = "cap"
            elif current and line.startswith("*RES"):
                section = "res"
            elif current and line.startswith("*END"):
                current = None
            elif current and section in ("cap", "res"):
                parts = line.split()
                if section == "cap" and len(parts) == 3:
                    figures[current]["ground"] += float(parts[2]) * scale
                elif section == "cap" and len(parts) == 4:
                    figures[current]["coupling"] += float(parts[3]) * scale
                elif section == "res" and len(parts) == 4:
                    figures[current]["resistance"] += float(parts[3])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()
    wanted = set(args.nets)

    units, places, nets = read_def(args.def_path, wanted)
    spef = read_spef(args.spef, wanted)
    missing = wanted - set(nets) | wanted - set(spef)
    if missing:
        sys.exit(f"clock_wires: not found: {' '.join(sorted(missing))}")

    for name in args.nets:
        lengths, vias, pins = route_lengths(nets[name], units)
        spots = [places[instance] for instance, pin in pins if instance in places]
        span = 0.0
        if spots:
            xs = [x for x, y in spots]
            ys = [y for x, y in spots]
            span = max(xs) - min(xs) + max(ys) - min(ys)
        total = sum(lengths.values())
        layers = " ".join(f"{layer} {length:.0f}" for layer, length in sorted(lengths.items()))
        caps = spef[name]
        detour = total / span if span else float("nan")
        print(f"clock_wires: {name} pins {len(pins)} span {span:.0f} um routed {total:.0f} um "
              f"(detour {detour:.2f}; {layers}; vias {vias}) ground {caps['ground']:.4f} pF "
              f"coupling {caps['coupling']:.4f} pF resistance {caps['resistance']:.0f} ohm")


if __name__ == "__main__":
    main()
