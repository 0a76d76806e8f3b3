#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys


def netlist_without_outputs(text, ports):
    # Scan outputs exist only in the layout's chains, so they become plain wires on both sides.
    for port in ports:
        text = re.sub(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = ", ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
    return text


def pairs(entries):
    return ", ".join(f"{name}: {value}" for name, value in (entry.split("=") for entry in entries))


def prove(folder, golden, candidate, settings, args):
    job = [
        "input_paths:",
        f"  - ['in/{golden}', 'in/ref.v.boxes']",
        f"  - ['in/{candidate}', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{', '.join(repr(os.path.realpath(lib)) for lib in args.lib)}]",
        "clock: ['clk']",
        "control_rule: off",
        *settings,
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    report = folder / "report.json"
    verdict = json.loads(report.read_text()).get("verdict", "none") if report.is_file() else "none"
    print(f"equivalence: {folder.name}: {verdict}, exit {result.returncode}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="2")
    parser.add_argument("--remove-port", nargs="*", default=["scan_out"])
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--reset", nargs="*", default=["rst_n=0", "reg_rst_n=0"])
    parser.add_argument("--budget", default="1500")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder.
    work = pathlib.Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    synthesis = work / "synthesis"
    layout = work / "layout"
    for folder in (synthesis, layout):
        (folder / "in").mkdir(parents=True)

    # SYNTHESIS
    # The synthesised netlist against the RTL, guided by the inner stages of its own run.
    reference = ["gatesyn", "ref", "--top", args.top, "--unit-per-file", "--ignore-assertions",
                 "-o", str(synthesis / "in" / "ref.v"), "--findings", str(synthesis / "in" / "ref.found")]
    for lib in args.lib:
        reference += ["--lib", os.path.realpath(lib)]
    subprocess.run(reference + [os.path.realpath(name) for name in args.rtl], check=True)
    shutil.copy(args.synthesized, synthesis / "in" / "net.v")
    shutil.copytree(os.path.realpath(args.stages), synthesis / "in" / "stages")

    # Where the RTL leaves a value open (an x, a read past an end, an undriven net), the netlist
    # may take any value there, as the reference's findings tell.
    findings = (synthesis / "in" / "ref.found").read_text().split("\n")
    open_values = any(line.split(" ")[0] in ("x", "undriven", "full_case", "parallel_case") for line in findings)
    first = prove(synthesis, "ref.v", "net.v", [
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        f"reset: {{{pairs(args.reset)}}}",
        "reset_cycles: 4",
        "hints: ['in/stages']",
    ], args)

    # LAYOUT
    # The placed netlist against the synthesised one, register by register, with the scan
    # enable low. Together the two proofs take the placed netlist back to the RTL.
    shutil.copy(synthesis / "in" / "ref.v.boxes", layout / "in" / "ref.v.boxes")
    synthesized = pathlib.Path(args.synthesized).read_text()
    (layout / "in" / "golden.v").write_text(netlist_without_outputs(synthesized, args.remove_port))
    placed = pathlib.Path(args.netlist).read_text()
    (layout / "in" / "net.v").write_text(netlist_without_outputs(placed, args.remove_port))
    second = prove(layout, "golden.v", "net.v", [f"constants: {{{pairs(args.hold)}}}"], args)

    sys.exit(first or second)


if __name__ == "__main__":
    main()
