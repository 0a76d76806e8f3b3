#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# Kit pins: every other pin of a cell is an input. Scan pins are left out, since the chains are
# stitched in layout and shift only in test mode.
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
FLOP_DATA = ("D", "DE")
FLOP_CLEARS = ("RESET_B", "SET_B")
FLOP = re.compile(r"__(s?e?df)")
CLOCK_GATE = re.compile(r"__s?dlclkp")

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)

# A flop is in the domain of the synchronizer output that clears it. A flop without such a clear
# is in the core domain on the core clock, and in the synchronous register domain on the register
# clock, where it may take no flop that either reset clears. A crossing is meant only at a
# synchronizer's first stage, which the RTL names stage1.
ALLOWED = {"core reset": {"core reset"}, "register reset": {"register reset"}, "register synchronous reset": set()}
FIRST_STAGE = re.compile(r"\.stage1$")


def plain(name):
    return re.sub(r"\$_\w+_$", "", name.lstrip("\\"))


def read(path):
    text = pathlib.Path(path).read_text()
    cells, drivers = {}, {}
    for cell, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    for target, source in ASSIGN.findall(text):
        cells[f"assign {target}"] = ("assign", {"A": source, "X": target})
        drivers[target] = f"assign {target}"
    return text, cells, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="a flat synthesised netlist of the kit's cells")
    parser.add_argument("--core-reset", default="u_core_reset_synchronizer.stage2")
    parser.add_argument("--register-reset", default="u_reg_reset_synchronizer.stage2")
    parser.add_argument("--register-clock", default="u_reg_clock_gate")
    parser.add_argument("--plant", metavar="COPY", help="write a copy in which a register-file flop takes a core flop")
    args = parser.parse_args()
    text, cells, drivers = read(args.netlist)
    flops = {name: pins for name, (cell, pins) in cells.items() if FLOP.search(cell)}

    if args.plant:
        target = next(name for name in flops if plain(name).endswith("u_register_file.axi_rdata[0]"))
        source = next(name for name in flops if plain(name).endswith("u_coefficient_loader.page_valid[0]"))
        block = re.search(re.escape(target) + r"\s*\(.*?\);", text, re.S)
        planted = re.sub(r"\.D\([^()]*\)", lambda pin: f".D({flops[source]['Q']} )", block.group(0), count=1)
        pathlib.Path(args.plant).write_text(text[:block.start()] + planted + text[block.end():])
        print(f"reset_crossings: {args.plant} has {plain(target)} taking {plain(source)}")
        return

    def inputs(name):
        cell, pins = cells[name]
        return [net for pin, net in pins.items() if pin not in OUTPUTS and (pin == "CLK" or not CLOCK_GATE.search(cell))]

    # What reaches a net through combinational cells and clock gates, from the flops at the
    # cone's edge as at_flop gives them. A net on a loop reads as empty.
    def trace(start, at_flop, memo):
        stack = [(start, False)]
        while stack:
            net, ready = stack.pop()
            name = drivers.get(net)
            if ready:
                seen = {}
                for other in inputs(name):
                    seen.update(memo.get(other) or {})
                if CLOCK_GATE.search(cells[name][0]) and args.register_clock in name:
                    seen["register clock"] = name
                memo[net] = seen
            elif net not in memo:
                if name is None or name in flops:
                    memo[net] = at_flop(name) if name else {}
                else:
                    memo[net] = None
                    stack.append((net, True))
                    stack += [(other, False) for other in inputs(name) if other not in memo]
        return memo[start] or {}

    # RESETS AND CLOCKS
    synchronizers = {"core reset": args.core_reset, "register reset": args.register_reset}
    outputs = {kind: [name for name in flops if pattern in name] for kind, pattern in synchronizers.items()}
    for kind, names in outputs.items():
        if not names:
            sys.exit(f"reset_crossings: FAIL no flop named {synchronizers[kind]} in {args.netlist}")
    reset_memo, clock_memo, reset_of, domain = {}, {}, {}, {}
    synchronizer_of = {flop: kind for kind, names in outputs.items() for flop in names}
    for name, pins in flops.items():
        kinds = {}
        for pin in FLOP_CLEARS:
            if pin in pins:
                kinds.update(trace(pins[pin], lambda flop: {synchronizer_of[flop]: flop} if flop in synchronizer_of else {},
                                   reset_memo))
        reset_of[name] = next(iter(kinds), None)
        clock = trace(pins.get("CLK") or pins.get("CLK_N", ""), lambda flop: {}, clock_memo)
        domain[name] = reset_of[name] or ("register synchronous reset" if "register clock" in clock else "core reset")
    if not any(domain[name] != "core reset" for name in flops):
        sys.exit(f"reset_crossings: FAIL no flop on the register clock ({args.register_clock}) in {args.netlist}")
    if not any(reset_of[name] == "core reset" for name in flops):
        sys.exit(f"reset_crossings: FAIL no flop takes the core reset from {args.core_reset} in {args.netlist}")

    # CROSSINGS
    data_memo, crossings, stages = {}, [], []
    for name, pins in flops.items():
        found = {}
        for pin in FLOP_DATA:
            if pin in pins:
                found.update(trace(pins[pin], lambda flop: {reset_of[flop]: flop} if reset_of[flop] else {}, data_memo))
        foreign = {kind: source for kind, source in found.items() if kind not in ALLOWED[domain[name]]}
        for kind, source in sorted(foreign.items()):
            line = f"{plain(name)} ({domain[name]}) takes {plain(source)} ({kind})"
            (stages if FIRST_STAGE.search(plain(name)) else crossings).append(line)

    for line in stages:
        print(f"reset_crossings: synchroniser first stage {line}")
    for line in sorted(crossings):
        print(f"reset_crossings: FAIL {line}")
    counts = {kind: sum(reset_of[name] == kind for name in flops) for kind in synchronizers}
    print(f"reset_crossings: {'FAIL' if crossings else 'PASS'} {args.netlist}: {len(flops)} flops, "
          f"{counts['core reset']} on the core reset, {counts['register reset']} on the register reset, "
          f"{len(crossings)} taking a flop of another reset, {len(stages)} synchroniser first stages")
    sys.exit(1 if crossings else 0)


if __name__ == "__main__":
    main()
