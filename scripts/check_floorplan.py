#!/usr/bin/env python3
import argparse
import collections
import re
import sys

UTILIZATION = (0.44, 0.46)        # starting utilization, counted as the plan counts it
KEEPOUT_SHARE = 0.2               # keep-out side over the die width
SCAN_CHAINS = 8
CHAIN_BALANCE = 1.05              # longest chain over shortest
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met1", "met4", "met5"}   # rails on met1, straps on met4 and met5
SOUTH_SPAN = 800.0
BUFFERS = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")
INVERTERS = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|bufinv)")


# READERS

def read_lef(paths):
    macros = {}
    layers = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            kind = re.search(r"TYPE\s+(\w+)", body)
            if kind:
                layers[name] = kind.group(1)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                pins[pin] = (direction.group(1) if direction else "INOUT", rects)
            macros[name] = {"size": tuple(map(float, size.groups())) if size else (0.0, 0.0),
                            "class": kind.group(1) if kind else "CORE", "pins": pins}
    return macros, layers


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append((float(x) / scale, float(y) / scale, (float(x) + int(count) * float(step)) / scale))
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, status, float(x) / scale, float(y) / scale, orient)
    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if name and place:
            pins[name.group(1).replace("\\", "")] = (float(place.group(1)) / scale, float(place.group(2)) / scale,
                                                     layer.group(1) if layer else "", use.group(1) if use else "SIGNAL")
    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        match = re.search(r"-\s+(PLACEMENT|LAYER\s+(\S+)).*?RECT\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", entry, re.S)
        if match:
            layer = match.group(2) or "PLACEMENT"
            blockages.append((layer, tuple(float(v) / scale for v in match.groups()[2:])))
    special = []
    for net_entry in section(text, "SPECIALNETS").split("\n    - ")[1:]:
        net = net_entry.split()[0]
        for layer, width, shape, points in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)((?:\s*\(\s*[-\d*]+\s+[-\d*]+\s*(?:[-\d]+\s*)?\))+)", net_entry):
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            special.append((net, layer, float(width) / scale, shape, coords, scale))
    nets = {}
    for entry in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1).replace("\\", "")] = [(a.replace("\\", ""), b.replace("\\", "")) for a, b in
                                                     re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    # A routed DEF starts each pin's access via on li1, so only a wire segment counts as routing on
    # its layer, and a via up to met5 counts as met5.
    point = r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)"
    routed_layers = set(re.findall(rf"(?:ROUTED|NEW)\s+(met\d|li1)\s+{point}\s*{point}", section(text, "NETS")))
    if re.search(rf"(?:ROUTED|NEW)\s+met4\s+{point}\s*M4M5", section(text, "NETS")):
        routed_layers.add("met5")
    wires = []
    for x0, y0, x1, y1 in re.findall(r"(?:ROUTED|NEW)\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                                     r"(?:\s*\(\s*([-\d*]+)\s+([-\d*]+))?", section(text, "NETS")):
        x1 = x0 if x1 in ("", "*") else x1
        y1 = y0 if y1 in ("", "*") else y1
        xs, ys = (float(x0) / scale, float(x1) / scale), (float(y0) / scale, float(y1) / scale)
        wires.append((min(xs), min(ys), max(xs), max(ys)))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "special": special, "nets": nets, "routed_layers": routed_layers, "wires": wires}


def read_netlist_area(path, macros):
    cells = 0.0
    for master in re.findall(r"^\s*(sky130_\w+)\s+\S+\s*\(", open(path).read(), re.M):
        if macros[master]["class"] == "CORE":
            width, height = macros[master]["size"]
            cells += width * height
    return cells


def read_config(path):
    settings = {}
    for name, value in re.findall(r"^\s*export\s+(\w+)\s*[:?+]?=\s*(.*)$", open(path).read(), re.M):
        settings[name] = value.strip()
    return settings


# GEOMETRY

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def placed_box(component, macros):
    master, _, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(pin, die):
    x, y = pin[0], pin[1]
    gaps = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(gaps, key=gaps.get)


def macro_pin_side(macro, bus, orient):
    width, height = macro["size"]
    votes = collections.Counter()
    for name, (_, rects) in macro["pins"].items():
        if re.fullmatch(rf"{bus}(\[\d+\])?", name):
            for x0, y0, x1, y1 in rects:
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                gaps = {"W": x, "E": width - x, "S": y, "N": height - y}
                votes[min(gaps, key=gaps.get)] += 1
    side = votes.most_common(1)[0][0]
    if orient == "FS":
        side = {"N": "S", "S": "N"}.get(side, side)
    return side


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def find_keepout(design):
    die = design["die"]
    for layer, box in design["blockages"]:
        if layer == "PLACEMENT" and abs(box[0] - die[0]) < 1 and abs(box[3] - die[3]) < 1:
            return box
    return None


def check_outline(report, design, macros, netlist_area):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("outline", abs(width / height - 1.5) < 0.01, f"{width:.1f} x {height:.1f} um, ratio {width / height:.3f}")

    keepout = find_keepout(design)
    report.check("keep-out found", keepout is not None, "placement blockage at the north-west corner")
    if keepout is None:
        return None
    side_x, side_y = keepout[2] - keepout[0], keepout[3] - keepout[1]
    wanted = KEEPOUT_SHARE * width
    report.check("keep-out size", abs(side_x - wanted) < 2 and abs(side_y - wanted) < 2,
                 f"{side_x:.1f} x {side_y:.1f} um against {wanted:.1f} um")

    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 2.72)
    inside = (max(0.0, keepout[2] - core[0])) * (max(0.0, core[3] - keepout[1]))
    macro_area = sum(macros[c[0]]["size"][0] * macros[c[0]]["size"][1]
                     for c in design["components"].values() if macros[c[0]]["class"] == "BLOCK")
    free = (core[2] - core[0]) * (core[3] - core[1]) - inside
    utilization = (netlist_area + macro_area) / free
    report.check("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 f"{100 * utilization:.2f}% of the core less the keep-out, "
                 f"cells {netlist_area:.0f} um2 and macros {macro_area:.0f} um2")
    return keepout


def check_keepout(report, design, macros, tech_layers, keepout):
    intruders = [name for name, c in design["components"].items() if overlaps(placed_box(c, macros), keepout)]
    report.check("keep-out cells", not intruders, f"{len(intruders)} instances inside" +
                 (f", such as {intruders[0]}" if intruders else ""))

    rows = [r for r in design["rows"] if overlaps((r[0], r[1], r[2], r[1] + 2.72), keepout)]
    report.check("keep-out rows", not rows, f"{len(rows)} rows reach into it")

    routing = {name for name, kind in tech_layers.items() if kind == "ROUTING"}
    covered = {layer for layer, box in design["blockages"]
               if layer != "PLACEMENT" and box[0] <= keepout[0] + 1 and box[1] <= keepout[1] + 1
               and box[2] >= keepout[2] - 1 and box[3] >= keepout[3] - 1}
    missing = sorted(routing - covered)
    report.check("keep-out routing", not missing, "every routing layer obstructed" if not missing
                 else f"no obstruction on {', '.join(missing)}")

    inside = (keepout[0] + 0.01, keepout[1] + 0.01, keepout[2] - 0.01, keepout[3] - 0.01)
    wires = sum(1 for box in design["wires"] if box[0] <= inside[2] and inside[0] <= box[2]
                and box[1] <= inside[3] and inside[1] <= box[3])
    report.check("keep-out wires", wires == 0, f"{wires} signal wires or vias inside, of {len(design['wires'])}")

    grid = 0
    for net, layer, width, shape, coords, scale in design["special"]:
        points = []
        for x, y in coords:
            px = points[-1][0] if x == "*" else float(x) / scale
            py = points[-1][1] if y == "*" else float(y) / scale
            points.append((px, py))
        # Special wires end where their points end, and spread by half their width to the sides.
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        across_x = width / 2 if max(xs) == min(xs) else 0.0
        across_y = width / 2 if max(ys) == min(ys) else 0.0
        box = (min(xs) - across_x, min(ys) - across_y, max(xs) + across_x, max(ys) + across_y)
        if overlaps(box, (keepout[0] + 0.01, keepout[1] + 0.01, keepout[2] - 0.01, keepout[3] - 0.01)):
            grid += 1
    report.check("keep-out grid", grid == 0, f"{grid} supply shapes inside")


def check_pins(report, design, keepout):
    die = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if pin[3] == "SIGNAL"}
    wrong = []
    channels = collections.defaultdict(list)
    for name, pin in pins.items():
        side = pin_side(pin, die)
        if name.startswith("iq_"):
            if side != "W" or (keepout and pin[1] > keepout[1]):
                wrong.append(f"{name} on {side}")
            width = 1 if name.startswith("iq_valid") else 10
            channels[bit_index(name) // width].append(pin[1])
        elif name.startswith("bit_"):
            if side != "E":
                wrong.append(f"{name} on {side}")
        else:
            centre = (die[0] + die[2]) / 2
            if side != "S" or abs(pin[0] - centre) > SOUTH_SPAN / 2:
                wrong.append(f"{name} on {side} at x {pin[0]:.1f}")
    report.check("pin sides", not wrong and pins, f"{len(pins)} pins" + (f", {len(wrong)} misplaced: {', '.join(wrong[:4])}" if wrong else ""))

    order = sorted(channels, key=lambda c: sum(channels[c]) / len(channels[c]))
    report.check("I/Q channel order", order == sorted(channels), f"channels south to north: {order}")

    layers = {pin[2] for pin in pins.values()}
    report.check("pin layers", layers <= SIGNAL_LAYERS, f"{', '.join(sorted(layers))}")


def check_macros(report, design, macros, keepout, expected):
    placed = {name: c for name, c in design["components"].items() if macros[c[0]]["class"] == "BLOCK"}
    report.check("macro count", len(placed) == expected, f"{len(placed)} macros, the level holds {expected}")
    turned = [f"{n} {c[4]}" for n, c in placed.items() if c[4] not in ("N", "FS")]
    report.check("macro orientation", not turned, "all N or FS" if not turned else ", ".join(turned))
    loose = [n for n, c in placed.items() if c[1] not in ("FIXED", "FIRM")]
    report.check("macros fixed", not loose, f"{len(loose)} not fixed")
    inside = [n for n, c in placed.items() if keepout and overlaps(placed_box(c, macros), keepout)]
    report.check("macros clear of the keep-out", not inside, ", ".join(inside) or "none inside")

    # A row holds the macros whose vertical spans overlap, so that macros of two heights that share
    # a top edge stay in one row.
    boxes = {n: placed_box(c, macros) for n, c in placed.items()}
    rows = []
    for bottom, top in sorted((box[1], box[3]) for box in boxes.values()):
        if rows and bottom < rows[-1][1]:
            rows[-1][1] = max(rows[-1][1], top)
        else:
            rows.append([bottom, top])
    report.check("macro rows", len(rows) == 2, f"{len(rows)} rows of macros")

    # Each channel's three memory ports face one band: its bank port, its sample buffer's read port
    # and its survivor memory's write port. A band is counted from the bottom, two to a row.
    row_of = {n: next(index for index, (bottom, top) in enumerate(rows) if box[1] < top and box[3] > bottom)
              for n, box in boxes.items()}

    def band(name, bus):
        return row_of[name] + (1 if macro_pin_side(macros[placed[name][0]], bus, placed[name][4]) == "N" else 0)

    ports = collections.defaultdict(dict)
    for name in placed:
        unit = re.search(r"u_channel\[(\d+)\]\..*u_(sample_buffer|survivor_memory)\.", name)
        bank = re.search(r"u_coefficient_bank\[(\d+)\]\.", name)
        if unit and unit.group(2) == "sample_buffer":
            ports[int(unit.group(1))]["sample buffer read"] = band(name, "dout1")
        elif unit:
            ports[int(unit.group(1))]["survivor write"] = band(name, "din0")
        elif bank:
            ports[2 * int(bank.group(1))]["bank port 0"] = band(name, "din0")
            ports[2 * int(bank.group(1)) + 1]["bank port 1"] = band(name, "dout1")
    wrong = []
    for channel in sorted(ports):
        if len(ports[channel]) == 1 and "bank port 1" in ports[channel]:
            continue
        faced = ports[channel]
        if len(faced) != 3 or len(set(faced.values())) != 1:
            wrong.append(f"channel {channel}: " + ", ".join(f"{port} band {b}" for port, b in sorted(faced.items())))
    channels = sum(1 for faced in ports.values() if len(faced) == 3)
    report.check("macro port sides", not wrong and channels == expected // 2 - 1,
                 f"{channels} channels, each facing one band with its three ports" if not wrong else "; ".join(wrong))


def check_settings(report, config, pdn, design):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    report.check("routing layers", (low, high) == ("met1", "met4"), f"{low} to {high}")
    used = design["routed_layers"]
    report.check("signal wires", used <= SIGNAL_LAYERS, ", ".join(sorted(used)) or "none routed yet")

    straps = set(re.findall(r"add_pdn_stripe\b.*?-layer\s+(\S+)", pdn))
    report.check("supply layers in the grid script", straps <= SUPPLY_LAYERS and {"met4", "met5"} <= straps,
                 ", ".join(sorted(straps)))
    drawn = {layer for _, layer, width, shape, _, _ in design["special"] if width > 0 and shape != "DRCFILL"}
    report.check("supply layers drawn", drawn <= SUPPLY_LAYERS, ", ".join(sorted(drawn)))
    report.check("macro grid", re.search(r"define_pdn_grid\b[^\n]*-macro", pdn) is not None,
                 "the SRAMs have a grid of their own")


def check_scan(report, design, macros):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    loads = collections.defaultdict(list)
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN" or macros.get(components.get(inst, ("",))[0], {}).get("pins", {}).get(pin, ("",))[0] == "INPUT":
                loads[net].append((inst, pin))

    flops = {name for name, c in components.items() if "SCD" in macros[c[0]]["pins"]}
    plain = [name for name, c in components.items()
             if re.match(r"sky130_fd_sc_hd__(df|edf)", c[0])]
    report.check("scan flops", flops and not plain, f"{len(flops)} scan flops, {len(plain)} plain")

    def follow(net, seen, inverted=False):
        # Loads of a net, through the buffers and inverters that repair has put in, with their polarity.
        found = []
        for inst, pin in loads.get(net, []):
            master = components.get(inst, ("",))[0]
            if inst != "PIN" and (BUFFERS.match(master) or INVERTERS.match(master)) and inst not in seen:
                seen.add(inst)
                output = "Y" if INVERTERS.match(master) else "X"
                found += follow(pin_net.get((inst, output), ""), seen, inverted != (output == "Y"))
            else:
                found.append((inst, pin, inverted))
        return found

    lengths = []
    chained = set()
    faults = []
    for chain in range(SCAN_CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        last = None
        while net is not None:
            targets = [(i, p) for i, p, inverted in follow(net, set()) if (p == "SCD" or i == "PIN") and not inverted]
            nexts = [i for i, p in targets if p == "SCD"]
            if any(i == "PIN" and p == f"scan_out[{chain}]" for i, p in targets) and not nexts:
                break
            if len(nexts) != 1 or nexts[0] in chained:
                faults.append(f"chain {chain} breaks after {length} flops")
                net = None
                break
            last = nexts[0]
            chained.add(last)
            length += 1
            net = pin_net.get((last, "Q"))
        if net is None and not faults:
            faults.append(f"chain {chain} has no scan_in")
        if last and re.search(r"\.stage1\b", last):
            faults.append(f"chain {chain} ends on the synchronizer stage {last}")
        lengths.append(length)
    missing = len(flops - chained)
    balanced = min(lengths) > 0 and max(lengths) / min(lengths) <= CHAIN_BALANCE
    report.check("scan chains", not faults and missing == 0 and balanced,
                 f"lengths {lengths}, {missing} flops outside every chain" + (f"; {'; '.join(faults[:3])}" if faults else ""))

    enabled = {i for i, p, inverted in follow(pin_net.get(("PIN", "scan_en"), ""), set()) if p == "SCE" and not inverted}
    report.check("scan enable", enabled >= flops, f"reaches {len(enabled & flops)} of {len(flops)} flops")
    fanouts = [len(loads[net]) for net in nets if any(p == "SCE" for _, p in loads[net])]
    report.check("scan enable tree", fanouts and max(fanouts) <= 64,
                 f"{len(fanouts)} nets, largest fanout {max(fanouts) if fanouts else 0}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--macros", type=int, default=8, help="SRAMs that the level holds")
    args = parser.parse_args()

    macros, tech_layers = read_lef(args.lef)
    design = read_def(args.def_file)
    unknown = sorted({c[0] for c in design["components"].values() if c[0] not in macros})
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {', '.join(unknown[:5])}")
    config = read_config(args.config)
    pdn = open(args.pdn).read()

    report = Report()
    keepout = check_outline(report, design, macros, read_netlist_area(args.netlist, macros))
    if keepout:
        check_keepout(report, design, macros, tech_layers, keepout)
    check_pins(report, design, keepout)
    check_macros(report, design, macros, keepout, args.macros)
    check_settings(report, config, pdn, design)
    check_scan(report, design, macros)

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
