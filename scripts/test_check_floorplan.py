#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

CHECKER = pathlib.Path(__file__).with_name("check_floorplan.py")


def turn_macro(text):
    # The first SRAM is turned upside down (S), which no row allows.
    return re.sub(r"(\n    - \S+ sky130_sram_\S+ .*?\+ (?:FIXED|FIRM) \( -?\d+ -?\d+ \) )N( ;)", r"\1S\2", text, count=1, flags=re.S)


def macro_into_keepout(text):
    # The first SRAM moves to the die's north-west corner.
    die_top = int(re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", text).group(1))
    def move(match):
        return f"{match.group(1)}( 10000 {die_top - 500000} ) {match.group(2)}"
    return re.sub(r"(\n    - \S+ sky130_sram_\S+ .*?\+ (?:FIXED|FIRM) )\( -?\d+ -?\d+ \) (\w+)", move, text, count=1, flags=re.S)


def macro_out_of_row(text):
    # The first SRAM moves up, clear of both rows, into a third row of its own.
    die_top = int(re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", text).group(1))
    def move(match):
        return f"{match.group(1)}( {match.group(2)} {die_top - 450000} ) {match.group(4)}"
    return re.sub(r"(\n    - \S+ sky130_sram_\S+ .*?\+ (?:FIXED|FIRM) )\( (-?\d+) (-?\d+) \) (\w+)", move, text, count=1,
                  flags=re.S)


def iq_pin_east(text):
    # iq_i[0] moves from the west edge to the east edge.
    die_right = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1))
    def move(match):
        return f"{match.group(1)}+ PLACED ( {die_right - 100} {match.group(3)} )"
    return re.sub(r"(\n    - iq_i\\?\[0\\?\] .*?)\+ PLACED \( (-?\d+) (-?\d+) \)", move, text, count=1, flags=re.S)


def open_chain(text):
    # The scan input of one flop is taken off its net, so its chain breaks there.
    return re.sub(r"\( (\S+\$_\S+) SCD \) ", "", text, count=1)


def wire_on_met5(text):
    # The first net gets a signal wire on met5.
    start = text.index("\n    - ", text.index("\nNETS "))
    end = text.index(";", start)
    return text[:end] + "\n      + ROUTED met5 ( 100000 100000 ) ( 200000 * )" + text[end:]


def wire_in_keepout(text):
    # The first net gets a met2 wire across the north-west corner.
    die_top = int(re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", text).group(1))
    start = text.index("\n    - ", text.index("\nNETS "))
    end = text.index(";", start)
    return text[:end] + f"\n      + ROUTED met2 ( 100000 {die_top - 100000} ) ( 300000 * )" + text[end:]


def keepout_open_on_met3(text):
    # The keep-out's met3 obstruction is taken off, as the stock final step does to every layer.
    changed = re.sub(r"\n    - LAYER met3 RECT [^;]*;", "", text, count=1)
    count = int(re.search(r"\nBLOCKAGES (\d+) ;", changed).group(1)) if changed != text else 0
    return changed.replace(f"\nBLOCKAGES {count} ;", f"\nBLOCKAGES {count - 1} ;", 1)


def routing_on_met5(config):
    return re.sub(r"(export MAX_ROUTING_LAYER\s*=\s*)\S+", r"\1met5", config)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--macros", default="8")
    args = parser.parse_args()

    design = pathlib.Path(args.def_file).read_text()
    config = pathlib.Path(args.config).read_text()
    cases = [
        ("turned macro", turn_macro, None, "macro orientation"),
        ("macro in the keep-out", macro_into_keepout, None, "macros clear of the keep-out"),
        ("macro out of its row", macro_out_of_row, None, "macro rows"),
        ("I/Q pin on the east edge", iq_pin_east, None, "pin sides"),
        ("open scan chain", open_chain, None, "scan chains"),
        ("signals on met5", None, routing_on_met5, "routing layers"),
        ("a wire on met5", wire_on_met5, None, "signal wires"),
        ("a wire in the keep-out", wire_in_keepout, None, "keep-out wires"),
        ("the keep-out open on met3", keepout_open_on_met3, None, "keep-out routing"),
    ]

    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, edit_design, edit_config, expected in cases:
            bad_def = pathlib.Path(folder) / "bad.def"
            bad_config = pathlib.Path(folder) / "config.mk"
            changed_def = edit_design(design) if edit_design else design
            changed_config = edit_config(config) if edit_config else config
            if changed_def == design and changed_config == config:
                print(f"FAIL {name}: the bad input could not be made")
                failures += 1
                continue
            bad_def.write_text(changed_def)
            bad_config.write_text(changed_config)
            result = subprocess.run([sys.executable, str(CHECKER), "--def", str(bad_def), "--lef", *args.lef,
                                     "--netlist", args.netlist, "--config", str(bad_config), "--pdn", args.pdn,
                                     "--macros", args.macros],
                                    capture_output=True, text=True)
            caught = result.returncode != 0 and f"FAIL {expected}:" in result.stdout
            print(f"{'PASS' if caught else 'FAIL'} {name}: " +
                  ("the check fails on it" if caught else f"the check did not fail on '{expected}'"))
            failures += not caught

    print(f"{len(cases) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
