#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

# The fault planted in a copy to show that the check fails: the sticky overflow flags lose their
# reset, so OVERFLOW reads unknown. Each edit must match exactly once.
PLANTED_FILE = "core_registers.sv"
PLANTED_RESET = "      overflow_clear_seen <= 1'b0;\n      overflow_flags <= '0;\n"
KEPT_RESET = "      overflow_clear_seen <= 1'b0;\n"
NETLIST_FLOP = re.compile(r"^(\s*)sky130_fd_sc_hd__dfrtp_(\d)(\s+\\(?:u_demod\.)?u_core_registers\.overflow_flags\[0\]\S*\s*\()(.*?)\);",
                          re.M | re.S)


def sources(design):
    return json.loads(pathlib.Path(design).read_text())["files"]


def plant_rtl(files, out):
    copied = []
    for source in files:
        text = pathlib.Path(source).read_text()
        if pathlib.Path(source).name == PLANTED_FILE:
            if text.count(PLANTED_RESET) != 1:
                sys.exit(f"xcheck: the planted edit matches {text.count(PLANTED_RESET)} times in {source}")
            text = text.replace(PLANTED_RESET, KEPT_RESET)
        target = out / pathlib.Path(source).name
        target.write_text(text)
        copied.append(str(target))
    print(f"xcheck: {PLANTED_FILE} copied without the reset of the overflow flags")
    return copied


def plant_netlist(netlist, out):
    text = pathlib.Path(netlist).read_text()
    found = list(NETLIST_FLOP.finditer(text))
    if len(found) != 1:
        sys.exit(f"xcheck: {len(found)} reset flops of overflow flag 0 in {netlist}, expected 1")
    flop = found[0]
    pins = re.sub(r"\.RESET_B\([^()]*\),?\s*", "", flop.group(4))
    text = (text[:flop.start()] + f"{flop.group(1)}sky130_fd_sc_hd__dfxtp_{flop.group(2)}{flop.group(3)}{pins});"
            + text[flop.end():])
    target = out / "netlist.v"
    target.write_text(text)
    print(f"xcheck: {netlist} copied with overflow flag 0 made a flop without reset")
    return [str(target)]


def prepare(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        design = plant_netlist(args.netlist, out) if args.plant else [args.netlist]
    else:
        design = plant_rtl(sources(args.design), out) if args.plant else sources(args.design)
    files = [*args.models, *design, args.bench]
    (out / "arguments.f").write_text("\n".join(str(pathlib.Path(name).resolve()) for name in files) + "\n")


def judge(args):
    log = pathlib.Path(args.log)
    text = log.read_text(errors="replace") if log.exists() else ""
    status = pathlib.Path(args.status).read_text().strip() if pathlib.Path(args.status).exists() else "none"
    for line in re.findall(r"^(?:unknown: .*|\d+ cycles, .*)$", text, re.M):
        print(f"xcheck: {line}")
    faults = []
    if status != "0":
        faults.append(f"the simulator exited with status {status}")
    if "XCHECK PASS" not in text or "XCHECK FAIL" in text:
        verdict = re.search(r"^XCHECK FAIL.*$", text, re.M)
        faults.append(verdict.group(0) if verdict else f"no verdict in {log}")
    if faults:
        for fault in faults:
            print(f"xcheck: FAIL {args.name}: {fault}")
        sys.exit(1)
    print(f"xcheck: PASS {args.name}: no control output unknown after reset")


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="write the simulator's arguments")
    first.add_argument("--design", default="design.json", help="RTL sources, unless a netlist is given")
    first.add_argument("--netlist")
    first.add_argument("--bench", required=True)
    first.add_argument("--models", nargs="+", required=True)
    first.add_argument("--plant", action="store_true", help="run a copy with a control flop without reset")
    first.add_argument("--out", required=True)
    second = commands.add_parser("judge", help="read the simulator's log")
    second.add_argument("--name", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--status", required=True)
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    main()
