#!/usr/bin/env python3
"""Prove a placed netlist equal to the RTL: reference by the synthesis tool, proof by the equivalence checker."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys


def netlist_without_outputs(text, ports):
    # Scan outputs exist only in the netlist's chains, so they become plain wires on both sides.
    for port in ports:
        text = re.sub(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = ", ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--remove-port", nargs="*", default=["scan_out"])
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--reset", nargs="*", default=["rst_n=0", "reg_rst_n=0"])
    parser.add_argument("--budget", default="2400")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder.
    work = pathlib.Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    libs = [os.path.realpath(lib) for lib in args.lib]
    rtl = [os.path.realpath(name) for name in args.rtl]

    reference = ["gatesyn", "ref", "--top", args.top, "--unit-per-file", "--ignore-assertions",
                 "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.found")]
    for lib in libs:
        reference += ["--lib", lib]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    subprocess.run(reference + rtl, check=True)

    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "net.v").write_text(netlist_without_outputs(netlist, args.remove_port))
    shutil.copytree(os.path.realpath(args.stages), inputs / "stages")

    constants = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold))
    resets = ", ".join(f"{name}: {value}" for name, value in (reset.split("=") for reset in args.reset))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{', '.join(repr(lib) for lib in libs)}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"reset: {{{resets}}}",
        "reset_cycles: 4",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equivalence: exit {result.returncode} (0 is a proof), report in {work / 'report.json'}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
