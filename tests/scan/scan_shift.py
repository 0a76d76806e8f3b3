#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CHAINS = 8
WINDOW = 256
STITCH_LINE = re.compile(r"scan_stitch: chain (\d+), (\d+) flops")
SCAN_FLOP = re.compile(r"^\s*sky130_fd_sc_hd__s(?:e)?df\w+\s", re.M)
CHAIN_LINE = re.compile(r"^chain (\d+): (.*)$", re.M)


def stitched_lengths(report):
    lengths = {}
    for line in pathlib.Path(report).read_text(errors="replace").splitlines():
        found = STITCH_LINE.search(line)
        if found:
            lengths[int(found.group(1))] = int(found.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan_shift: {report} gives chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


def prepare(args):
    lengths = stitched_lengths(args.report)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = [*args.models, args.netlist, args.bench]
    plusargs = [f"+cycles={max(lengths) + WINDOW + 64}", f"+window={WINDOW}"]
    plusargs += [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    (out / "arguments.f").write_text("\n".join(str(pathlib.Path(name).resolve()) for name in files) + "\n"
                                     + "\n".join(plusargs) + "\n")
    print(f"scan_shift: {args.netlist}, stitched lengths {lengths}")


def judge(args):
    lengths = stitched_lengths(args.report)
    netlist_flops = len(SCAN_FLOP.findall(pathlib.Path(args.netlist).read_text(errors="replace")))
    log = pathlib.Path(args.log).read_text(errors="replace") if pathlib.Path(args.log).exists() else ""
    status = pathlib.Path(args.status).read_text().strip() if pathlib.Path(args.status).exists() else "none"
    for chain, text in CHAIN_LINE.findall(log):
        print(f"scan_shift: chain {chain}: {text}")

    faults = []
    if status != "0":
        faults.append(f"the simulator exited with status {status}")
    if "SCAN PASS" not in log or "SCAN FAIL" in log:
        verdict = re.search(r"^SCAN FAIL.*$", log, re.M)
        faults.append(verdict.group(0) if verdict else f"no verdict in {args.log}")
    shifted = re.search(r"^FIGURE scan_flops (\d+)", log, re.M)
    if not shifted:
        faults.append("the shift gave no flop count")
    elif int(shifted.group(1)) != netlist_flops:
        faults.append(f"{shifted.group(1)} flops shifted, the netlist has {netlist_flops} scan flops")
    if sum(lengths) != netlist_flops:
        faults.append(f"the stitching reports {sum(lengths)} flops, the netlist has {netlist_flops}")

    if faults:
        for fault in faults:
            print(f"scan_shift: FAIL {fault}")
        sys.exit(1)
    print(f"scan_shift: PASS {CHAINS} chains, {netlist_flops} flops, lengths and data as stitched")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="write the simulator's arguments")
    first.add_argument("--netlist", required=True)
    first.add_argument("--report", required=True, help="log with the stitching lines")
    first.add_argument("--bench", required=True)
    first.add_argument("--models", nargs="+", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("judge", help="read the simulator's log")
    second.add_argument("--netlist", required=True)
    second.add_argument("--report", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--status", required=True, help="file with the simulator's exit status")
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    main()
