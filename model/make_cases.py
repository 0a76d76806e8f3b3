"""Rebuild the generated tables package, the coefficient page, the test cases and the unit vectors.

Exits nonzero when the model's own demodulation of a case has a bit error
from the access address on, selects another filter set than the case
requires, or delivers a preamble count outside 8 to 20 bits.
"""

import argparse
import copy
import os
import sys

import numpy as np

import channel
import package
import tables
import units
from demod import ADDRESS_MASK
from correlator import SEARCH, QUIET, PreambleCorrelator
from receiver import DemodChannel

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SYMBOL = tables.SAMPLES_PER_SYMBOL
GAP_SYMBOLS = 300          # 150 us
LEAD_SYMBOLS = 24          # before a channel's first packet, past the latest arming of the block-phase check
TAIL_SYMBOLS = 160         # time for the traceback and re-arming after the last packet
NUM_CHANNELS = 4          # channel 3 serves only the four-channel level
ACCESS_BITS = 32
CRC_BITS = 24


# PACKETS

class Transmission:
    """One packet as sent: on-air bits from the preamble on, and what the testbench expects."""

    def __init__(self, rng, pdu_bits, h, start_sample, required_set=None):
        self.access = [int(bit) for bit in rng.integers(0, 2, ACCESS_BITS)]
        self.pdu = [int(bit) for bit in rng.integers(0, 2, pdu_bits)]
        self.crc = [int(bit) for bit in rng.integers(0, 2, CRC_BITS)]
        self.preamble = channel.preamble_bits(self.access[0])
        self.bits = self.preamble + self.access + self.pdu + self.crc
        self.h = h
        self.start_sample = start_sample
        self.required_set = required_set
        self.selected_set = None

    def expected(self):
        return self.access + self.pdu + self.crc

    def end_sample(self):
        return self.start_sample + SYMBOL * len(self.bits)


class ChannelCase:
    def __init__(self, name, number, rng, amplitude, frequency_offset, ppm, ebn0_db):
        self.name = name
        self.number = number
        self.rng = rng
        self.amplitude = amplitude
        self.frequency_offset = frequency_offset
        self.carrier_phase = rng.uniform(0, 2 * np.pi)
        self.ppm = ppm
        self.ebn0_db = ebn0_db
        self.transmissions = []
        self.sample_i = None
        self.sample_q = None

    def add(self, pdu_bits, h, gap_symbols, required_set=None):
        if self.transmissions:
            start = self.transmissions[-1].end_sample() + SYMBOL * gap_symbols
        else:
            start = SYMBOL * gap_symbols + self.rng.uniform(0, SYMBOL)
        self.transmissions.append(Transmission(self.rng, pdu_bits, h, start, required_set))

    def samples(self):
        bursts = [channel.Burst(item.bits, item.h, item.start_sample) for item in self.transmissions]
        total = int(self.transmissions[-1].end_sample()) + SYMBOL * TAIL_SYMBOLS
        self.sample_i, self.sample_q = channel.receive(
            bursts, total, self.rng, self.amplitude, self.ebn0_db, self.frequency_offset,
            self.carrier_phase, self.ppm)


# MODEL CHECK

def nearest(transmissions, position):
    return min(transmissions, key=lambda item: abs(item.start_sample - position))


def first_symbol(item, position):
    """Index in item.bits of the first decoded symbol, for a decode that starts at position."""
    return int(round((position - item.start_sample) / SYMBOL))


def check(case, record=False):
    """Demodulate one channel with the model; return (packets, list of failure messages)."""
    def bits_needed(position):
        item = nearest(case.transmissions, position)
        return len(item.bits) - 1 - first_symbol(item, position)

    packets = DemodChannel(tables.coefficient_page(), record).run(case.sample_i, case.sample_q, bits_needed)
    failures = []
    for item in case.transmissions:
        matches = [packet for packet in packets if abs(packet.start_position - item.start_sample) < 16 * SYMBOL]
        label = f"{case.name} channel {case.number} packet at sample {int(item.start_sample)}"
        if len(matches) != 1:
            failures.append(f"{label}: detected {len(matches)} times")
            continue
        packet = matches[0]
        first = first_symbol(item, packet.start_position)
        preamble_delivered = len(item.preamble) - first - 1
        decoded = packet.bits[preamble_delivered:]
        errors = sum(1 for got, want in zip(decoded, item.expected()) if got != want)
        errors += max(0, len(item.expected()) - len(decoded))
        item.selected_set = packet.estimate.set_index
        item.preamble_delivered = preamble_delivered
        item.packet = packet
        if errors:
            failures.append(f"{label}: {errors} bit errors from the access address on")
        if not 8 <= preamble_delivered <= 20:
            failures.append(f"{label}: {preamble_delivered} preamble bits delivered")
        if item.required_set is not None and item.selected_set != item.required_set:
            failures.append(f"{label}: set {item.selected_set} selected, {item.required_set} required")
    if len(packets) != len(case.transmissions):
        failures.append(f"{case.name} channel {case.number}: {len(packets)} packets for "
                        f"{len(case.transmissions)} sent")
    return packets, failures


def shifted(case, shift):
    """The same channel with its first `shift` samples cut, so the correlator's blocks fall elsewhere."""
    other = copy.copy(case)
    other.sample_i = case.sample_i[shift:]
    other.sample_q = case.sample_q[shift:]
    other.transmissions = [copy.copy(item) for item in case.transmissions]
    for item in other.transmissions:
        item.start_sample -= shift
    return other


# The testbench arms a channel at other times than the model does, and the
# correlator's blocks then cut the samples elsewhere. A case whose filter sets
# the testbench checks exactly must give the same sets at every block phase.
BLOCK_PHASES = (0, 3, 6, 9, 12, 15, 37, 101)


def phase_sets(case):
    """Sets selected at each block phase, or None where a phase fails otherwise (a miss or a false detection)."""
    selections = [[item.selected_set for item in case.transmissions]]
    for shift in BLOCK_PHASES[1:]:
        other = shifted(case, shift)
        _, failures = check(other)
        if any("required" not in failure for failure in failures):
            return None
        selections.append([item.selected_set for item in other.transmissions])
    return selections


def stable_sets(case):
    selections = phase_sets(case)
    return selections is not None and all(row == [item.required_set for item in case.transmissions]
                                          for row in selections)


# Set word of the case information when the selected set changes with the
# block phase: the testbench then checks only that bit_index holds its value.
UNSTABLE_SET = 0x8000_0000


# CASES

def workload_case():
    rng = np.random.default_rng(2112)
    settings = [(300, 20e3, 20), (420, -35e3, -20), (256, 45e3, 20), (360, -15e3, -20)]
    cases = []
    for number, (amplitude, offset, ppm) in enumerate(settings):
        case = ChannelCase("workload", number, rng, amplitude, offset, ppm, 20.0)
        case.add(2036, 0.50, LEAD_SYMBOLS + 2 * number)
        case.samples()
        check(case)
        flag_unstable(case)
        cases.append(case)
    return cases


def sets_channel(number, seed):
    """Packets at 40 dB, each at the h of the set that it must select."""
    plan = [[0, 3, 6], [1, 4, 7], [2, 5], [7, 2, 4]]
    settings = [(280, -25e3, 20), (460, 40e3, -20), (350, 10e3, 20), (400, -40e3, -20)]
    amplitude, offset, ppm = settings[number]
    case = ChannelCase("sets", number, np.random.default_rng(seed), amplitude, offset, ppm, 40.0)
    for order, set_index in enumerate(plan[number]):
        case.add(56, tables.SET_INDEX[set_index], LEAD_SYMBOLS if order == 0 else GAP_SYMBOLS, set_index)
    return case


def draw_until_stable(build, number, first_seed, attempts=40):
    """Draw a channel again, with the next seed, until the model selects every set it must at every block phase."""
    for attempt in range(attempts):
        case = build(number, first_seed + attempt)
        case.samples()
        _, failures = check(case)
        if not failures and stable_sets(case):
            return case
    raise RuntimeError(f"{case.name} channel {number}: no stable draw in {attempts} seeds")


def flag_unstable(case):
    selections = phase_sets(case)
    if selections is None:
        raise RuntimeError(f"{case.name} channel {case.number}: a block phase misses or adds a packet")
    for index, item in enumerate(case.transmissions):
        if len({row[index] for row in selections}) > 1:
            item.set_flags = UNSTABLE_SET


def draw_until_detected(build, number, first_seed, attempts=40):
    """Draw a channel again until every packet is found once, and nothing else, at every block phase."""
    for attempt in range(attempts):
        case = build(number, first_seed + attempt)
        case.samples()
        _, failures = check(case)
        if not failures and phase_sets(case) is not None:
            flag_unstable(case)
            return case
    raise RuntimeError(f"{case.name} channel {number}: no clean draw in {attempts} seeds")


def sets_case():
    return [draw_until_stable(sets_channel, number, 808 + 100 * number) for number in range(NUM_CHANNELS)]


def gaps_channel(number, seed):
    """An empty packet, a reply and a normal packet at 40 dB, at the h of set 3 + channel."""
    settings = [(320, 30e3, 20), (256, -50e3, 20), (480, -10e3, -20), (384, 20e3, -20)]
    amplitude, offset, ppm = settings[number]
    case = ChannelCase("gaps", number, np.random.default_rng(seed), amplitude, offset, ppm, 40.0)
    h = tables.SET_INDEX[3 + number]
    case.add(16, h, LEAD_SYMBOLS)
    case.add(16, h, GAP_SYMBOLS)
    case.add(176, h, GAP_SYMBOLS)
    return case


# A channel is armed again wherever its last packet ended, often in a quiet
# gap. The correlator, armed at every ARM_STEP-th sample of each gap, must
# then find nothing until a preamble comes.
ARM_STEP = 97
ARM_SPAN = 4000            # samples followed after each arming
ARM_MARGIN = 300           # samples before a preamble where detection counts as found


def gap_armings(case):
    """Failure messages for each arming in a gap that detects away from a preamble."""
    starts = [int(item.start_sample) for item in case.transmissions]
    ends = [0] + [int(item.end_sample()) for item in case.transmissions]
    failures = []
    armings = 0
    for gap_start, gap_end in zip(ends, starts + [len(case.sample_i)]):
        for arm in range(gap_start + 100, gap_end - 2 * ARM_MARGIN, ARM_STEP):
            armings += 1
            correlator = PreambleCorrelator()
            for index in range(arm, min(len(case.sample_i), arm + ARM_SPAN)):
                correlator.push(int(case.sample_i[index]), int(case.sample_q[index]), index & ADDRESS_MASK)
                if correlator.state not in (SEARCH, QUIET):
                    if not any(start - ARM_MARGIN <= index <= start + 16 * SYMBOL for start in starts):
                        failures.append(f"{case.name} channel {case.number}: armed at sample {arm}, "
                                        f"detected at {index} with no preamble near")
                    break
    if armings == 0:
        failures.append(f"{case.name} channel {case.number}: no arming in a gap")
    return failures


def gaps_case():
    return [draw_until_detected(gaps_channel, number, 150 + 100 * number) for number in range(NUM_CHANNELS)]


# FILES

def write_hex(path, comment, lines):
    with open(path, "w") as handle:
        handle.write(f"// {comment}\n")
        for line in lines:
            handle.write(line + "\n")


def write_case(case):
    stem = os.path.join(CASES, f"{case.name}_ch{case.number}")
    generated = "Generated by model/make_cases.py"
    samples = [f"{(q & 0x3FF) << 10 | (i & 0x3FF):05x}" for i, q in zip(case.sample_i, case.sample_q)]
    write_hex(stem + ".iq.hex", f"{generated}: {{q[9:0], i[9:0]}} per sample at 16 MS/s", samples)
    bits = []
    info = [len(case.sample_i), len(case.transmissions)]
    for item in case.transmissions:
        expected = item.expected()
        set_word = item.selected_set | getattr(item, "set_flags", 0)
        info += [int(np.ceil(item.start_sample)), len(expected), len(bits), set_word]
        bits += [str(bit) for bit in expected]
    write_hex(stem + ".bits.hex", f"{generated}: access address to CRC of each packet", bits)
    write_hex(stem + ".info.hex", f"{generated}: samples, packets, then start, bits, offset, set per packet",
              [f"{word:08x}" for word in info])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--phase-step-error", type=int, default=0,
                        help="add this many phase units to every phase step of the model and "
                             "check only, writing nothing (to see the check fail)")
    parser.add_argument("--detect-power-min", type=int, default=None,
                        help="use this power floor of detection and check only, writing nothing "
                             "(0 shows the gap armings fail)")
    arguments = parser.parse_args()
    writing = not arguments.phase_step_error and arguments.detect_power_min is None
    if arguments.detect_power_min is not None:
        tables.DETECT_POWER_MIN = arguments.detect_power_min
    if arguments.phase_step_error:
        steps = tables.phase_step_table()
        tables.phase_step_table = lambda: [(step + arguments.phase_step_error) % 4096 for step in steps]

    if writing:
        package.write_package(os.path.join(ROOT, "rtl", "gfsk_demod_tables_pkg.sv"))
        os.makedirs(CASES, exist_ok=True)
        package.write_coefficient_page(os.path.join(CASES, "coef_page.hex"))

    failures = []
    for builder in (workload_case, sets_case, gaps_case):
        cases = builder()
        for case in cases:
            if case.sample_i is None:
                case.samples()
            packets, case_failures = check(case, record=builder is sets_case)
            failures += case_failures
            if writing:
                write_case(case)
            for item in case.transmissions:
                print(f"{case.name} ch{case.number}: h {item.h:.2f} set {item.selected_set} "
                      f"preamble bits {getattr(item, 'preamble_delivered', '-')} "
                      f"bits {len(item.expected())}")
        if builder is gaps_case:
            for case in cases:
                failures += gap_armings(case)
        if builder is sets_case and writing:
            units.write_units(cases, os.path.join(CASES, "units"))

    for failure in failures:
        print("FAIL", failure)
    print("make_cases:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
