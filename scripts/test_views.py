#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys

SESSION = pathlib.Path(__file__).resolve().with_name("view_timing.tcl")
READS_FILE = re.compile(r"^\s*(source|read_sdc|include)\s+(\S+)")
ABSOLUTE_PATH = re.compile(r"""(?:^|[\s{"\[])(/[^\s{}"\[\]]+)""")
FIGURE = re.compile(r"^view_timing: (setup|hold) (\S+)$")
CLOCK = re.compile(r"^view_timing: clock (\S+) (\S+)$")
NO_SLACK = 1e6                    # the timer's slack where no path is constrained


# STAND-ALONE SDC

def outside_files(views, sdc):
    found = []
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        names = [("names", path) for path in ABSOLUTE_PATH.findall(line)]
        match = READS_FILE.match(line)
        if match:
            names = [(match.group(1) + "s", match.group(2).strip("{}\""))]
        for verb, name in names:
            path = views / name
            if not (path.parent.resolve() == views.resolve() and path.is_file()):
                found.append(f"{sdc.name} line {number} {verb} {name}, which is not in the views folder")
    return found


# SESSIONS

def run_session(job, sta, timeout):
    job["folder"].mkdir(parents=True, exist_ok=True)
    log = job["folder"] / "sta.log"
    environment = dict(os.environ, VIEW_LIBS=" ".join(job["libs"]), VIEW_NETLIST=str(job["netlist"]),
                       VIEW_DESIGN=job["design"], VIEW_SPEF=str(job["spef"]), VIEW_SDC=str(job["sdc"]))
    try:
        with open(log, "w") as out:
            status = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(SESSION)], cwd=job["folder"],
                                    env=environment, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return dict(empty_result(log), errors=[f"no result after {timeout} s"])
    except OSError as error:
        return dict(empty_result(log), errors=[f"the timer did not start: {error}"])
    return read_session(log, status, job["sdc"].name)


def empty_result(log):
    return {"errors": [], "log": log, "figures": {}, "clocks": {}, "warnings": 0}


def read_session(log, status, sdc_name):
    result = empty_result(log)
    done = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("view_timing: error") or line.startswith("Error"):
            result["errors"].append(line)
        elif line.startswith("Warning"):
            result["warnings"] += 1
            # A constraint that matches nothing is dropped with a warning only.
            if sdc_name in line:
                result["errors"].append(line)
        elif line == "view_timing: done":
            done = True
        elif line.startswith("view_timing:"):
            figure = FIGURE.match(line)
            clock = CLOCK.match(line)
            try:
                if figure:
                    result["figures"][figure.group(1)] = float(figure.group(2))
                elif clock:
                    result["clocks"][clock.group(1)] = float(clock.group(2))
                else:
                    raise ValueError
            except ValueError:
                result["errors"].append(f"line not understood: {line}")
    if status != 0:
        result["errors"].append(f"the timer ended with {status}")
    elif not done:
        result["errors"].append("the session did not reach its end")
    return result


# COMPARISON

def shown(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--report", required=True, help="the sign-off command's report.json of the same layout")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cell-lib", required=True, help="the kit's cell Liberty, with % for the corner")
    parser.add_argument("--sram-libs", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="CORNER=RC pairs")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--share", type=float, required=True, help="allowed difference, as a share of the mode's period")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    views = pathlib.Path(args.views).absolute()
    work = pathlib.Path(args.work).absolute()
    failures = []

    try:
        signed = json.loads(pathlib.Path(args.report).read_text())["figures"]
        if not isinstance(signed, dict) or not signed:
            raise ValueError("the figures are empty")
    except (OSError, ValueError, KeyError) as error:
        signed = None
        failures.append(f"{args.report}: no sign-off figures ({error})")

    for mode in args.modes:
        sdc = views / f"{args.design}_{mode}.sdc"
        if sdc.is_file():
            failures += outside_files(views, sdc)

    jobs = []
    for mode in args.modes:
        for pair in args.corners:
            corner, _, rc = pair.partition("=")
            job = {"mode": mode, "corner": corner, "rc": rc, "design": args.design,
                   "libs": [os.path.abspath(path) for path in [args.cell_lib.replace("%", corner)] + args.sram_libs],
                   "netlist": views / f"{args.design}.v", "spef": views / f"{args.design}_{rc}.spef",
                   "sdc": views / f"{args.design}_{mode}.sdc", "folder": work / f"{mode}_{corner}"}
            missing = [str(path) for path in job["libs"] + [job["netlist"], job["spef"], job["sdc"]]
                       if not pathlib.Path(path).is_file()]
            job["missing"] = missing
            jobs.append(job)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {pool.submit(run_session, job, args.sta, args.timeout): job for job in jobs if not job["missing"]}
        for future, job in running.items():
            job["result"] = future.result()

    rows = []
    for job in jobs:
        label = f"{job['mode']} {job['corner']}"
        if job["missing"]:
            failures += [f"{label}: {path} is missing" for path in job["missing"]]
            result = empty_result(None)
        else:
            result = job["result"]
            failures += [f"{label}: {error} (see {result['log']})" for error in result["errors"]]
        period = min(result["clocks"].values()) if result["clocks"] else None
        if period is None and not job["missing"] and not result["errors"]:
            failures.append(f"{label}: the SDC defines no clock")
        for check in ("setup", "hold"):
            key = f"{check}_slack_{job['mode']}_{job['corner']}_ns"
            ours = result["figures"].get(check)
            theirs = signed.get(key) if signed else None
            if ours is not None and abs(ours) >= NO_SLACK:
                failures.append(f"{label}: no constrained {check} path")
                ours = None
            if signed and not isinstance(theirs, (int, float)):
                failures.append(f"{label}: the sign-off report has no figure {key}")
                theirs = None
            if ours is None and not job["missing"] and not result["errors"]:
                failures.append(f"{label}: no {check} slack in {result['log']}")
            limit = args.share * period if period else None
            verdict = "-"
            if None not in (ours, theirs, limit):
                verdict = "pass" if abs(ours - theirs) <= limit else "FAIL"
                if verdict == "FAIL":
                    failures.append(f"{label}: {check} slack {ours:.3f} ns against {theirs:.3f} ns at sign-off, "
                                    f"more than {limit:.3f} ns apart")
            rows.append((job["mode"], job["corner"], job["rc"], check, ours, theirs, limit, verdict,
                         result["warnings"]))

    # TABLE
    print(f"Views {views} against {args.report}, each within {args.share * 100:g}% of the mode's period")
    header = ("mode", "corner", "RC", "check", "views ns", "sign-off ns", "difference", "limit", "result", "warnings")
    print("{:<6} {:<13} {:<4} {:<6} {:>10} {:>12} {:>11} {:>7} {:>7} {:>9}".format(*header))
    for mode, corner, rc, check, ours, theirs, limit, verdict, warnings in rows:
        difference = None if None in (ours, theirs) else ours - theirs
        print(f"{mode:<6} {corner:<13} {rc:<4} {check:<6} {shown(ours):>10} {shown(theirs):>12} "
              f"{shown(difference):>11} {shown(limit):>7} {verdict:>7} {warnings:>9}")
    print("Warnings are counted over the whole session, and one that names the SDC fails it.")
    print("The SRAMs have a typical Liberty view only, so every figure on a path through them is an estimate.")

    if failures:
        print("\n".join(f"FAIL {failure}" for failure in failures))
        print(f"test_views: {len(failures)} failures")
        return 1
    print(f"test_views: all {len(rows)} figures within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
