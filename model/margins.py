"""Sweeps of the model's margins: noise, carrier offset, sample-rate offset, modulation index and carrier lead."""

import argparse

import numpy as np

import channel
import tables
from correlator import PreambleCorrelator
from make_cases import ChannelCase, check

PAYLOAD_BITS = 200


def run_point(rng, packets, ebn0_db, offset_limit, ppm, h_spread):
    """Missed packets, bit errors from the access address on, bits, set errors and preamble bits delivered."""
    missed = 0
    errors = 0
    bits = 0
    set_errors = []
    preambles = []
    for _ in range(packets):
        set_index = int(rng.integers(0, tables.NUM_SETS))
        h = tables.SET_INDEX[set_index] + rng.uniform(-h_spread, h_spread)
        offset = offset_limit * rng.choice([-1, 1]) if offset_limit else 0.0
        case = ChannelCase("margin", 0, rng, rng.uniform(256, 480), offset, ppm * rng.choice([-1, 1]), ebn0_db)
        case.add(PAYLOAD_BITS, h, 12)
        case.samples()
        _, failures = check(case)
        item = case.transmissions[0]
        bits += len(item.expected())
        if item.selected_set is None:
            missed += 1
            continue
        set_errors.append(item.selected_set - set_index)
        preambles.append(item.preamble_delivered)
        for failure in failures:
            if "bit errors" in failure:
                errors += int(failure.split(": ")[1].split()[0])
    return missed, errors, bits, set_errors, preambles


def set_point(rng, packets, ebn0_db):
    """The correlator alone, at each set's own h, half the bursts without their ramps.

    Gives the set errors, and the start and the found pulse in symbols after
    the preamble's start, whose difference is the decode path's lag.
    """
    set_errors = []
    starts = []
    founds = []
    missed = 0
    for number in range(packets):
        set_index = number % tables.NUM_SETS
        access = [int(bit) for bit in rng.integers(0, 2, 32)]
        bits = channel.preamble_bits(access[0]) + access + [int(bit) for bit in rng.integers(0, 2, 64)]
        burst = channel.Burst(bits, tables.SET_INDEX[set_index], rng.uniform(400, 416))
        symbol = tables.SAMPLES_PER_SYMBOL
        sample_i, sample_q = channel.receive(
            [burst], 1200, rng, rng.uniform(256, 480), ebn0_db, 50e3 * rng.choice([-1, 1]),
            rng.uniform(0, 2 * np.pi), 20 * rng.choice([-1, 1]), ramps=number % 16 < 8)
        correlator = PreambleCorrelator()
        estimate = None
        for index in range(len(sample_i)):
            estimate = correlator.push(int(sample_i[index]), int(sample_q[index]), index & 511)
            if estimate is not None:
                break
        if estimate is None:
            missed += 1
            continue
        set_errors.append(estimate.set_index - set_index)
        start = index - ((index - estimate.start_addr) & 511) + estimate.start_mu / 256
        starts.append((start - burst.start_sample) / symbol)
        founds.append((index - burst.start_sample) / symbol)
    return missed, set_errors, starts, founds


def lead_point(rng, packets, ebn0_db, offset):
    """The correlator alone behind an unmodulated carrier of 10 to 40 symbols that starts abruptly.

    Gives the missed packets and the starts in symbols after the preamble's start.
    """
    symbol = tables.SAMPLES_PER_SYMBOL
    starts = []
    missed = 0
    for _ in range(packets):
        access = [int(bit) for bit in rng.integers(0, 2, 32)]
        bits = channel.preamble_bits(access[0]) + access + [int(bit) for bit in rng.integers(0, 2, 64)]
        h = rng.uniform(0.45, 0.55)
        amplitude = rng.uniform(256, 480)
        lead = rng.uniform(10, 40)
        start = 300 + lead * symbol
        total = int(start) + 120 * symbol
        times = np.arange(total) * (1 + 20e-6 * rng.choice([-1, 1]))
        position = (times - start) / symbol
        envelope = ((position >= -lead) & (position < len(bits))).astype(float)
        phase = channel.phase_at([channel.Burst(bits, h, start)], times)
        phase += 2 * np.pi * offset * rng.choice([-1, 1]) * times / channel.SAMPLE_RATE + rng.uniform(0, 2 * np.pi)
        variance = symbol * amplitude ** 2 / 10 ** (ebn0_db / 10)
        signal = amplitude * envelope * np.exp(1j * phase)
        signal += np.sqrt(variance / 2) * (rng.standard_normal(total) + 1j * rng.standard_normal(total))
        sample_i = np.clip(np.round(signal.real), channel.IQ_MIN, channel.IQ_MAX).astype(np.int64)
        sample_q = np.clip(np.round(signal.imag), channel.IQ_MIN, channel.IQ_MAX).astype(np.int64)
        correlator = PreambleCorrelator()
        estimate = None
        for index in range(total):
            estimate = correlator.push(int(sample_i[index]), int(sample_q[index]), index & 511)
            if estimate is not None:
                break
        if estimate is None:
            missed += 1
            continue
        found = index - ((index - estimate.start_addr) & 511) + estimate.start_mu / 256
        starts.append((found - start) / symbol)
    return missed, starts


def report_leads(label, result):
    missed, starts = result
    starts = np.array(starts or [0.0])
    outside = np.sum((starts < -4) | (starts > 8))
    print(f"{label:32s} missed {missed:4d} of {len(result[1]) + missed}  start {starts.min():+.1f} to "
          f"{starts.max():+.1f} symbols, {outside} outside -4 to +8", flush=True)


def report(label, result):
    missed, errors, bits, set_errors, preambles = result
    spread = np.abs(set_errors) if set_errors else np.array([0])
    preambles = np.array(preambles or [16])
    short = np.sum((preambles < 8) | (preambles > 20))
    print(f"{label:32s} missed {missed:3d}  bit errors {errors:5d} of {bits:6d}  "
          f"set exact {np.mean(spread == 0):4.0%}  within 1 {np.mean(spread <= 1):4.0%}  "
          f"worst {spread.max()}  preamble bits {preambles.min()} to {preambles.max()}, {short} outside 8 to 20",
          flush=True)


def report_sets(label, result):
    missed, set_errors, starts, founds = result
    spread = np.abs(set_errors)
    starts = np.array(starts)
    outside = np.sum((starts < -4) | (starts > 8))
    print(f"{label:32s} missed {missed:4d} of {len(set_errors) + missed}  set exact {np.mean(spread == 0):5.1%}  "
          f"within 1 {np.mean(spread <= 1):5.1%}  worst {spread.max()}  start {starts.min():+.1f} to {starts.max():+.1f} "
          f"symbols (1% to 99%: {np.percentile(starts, 1):+.1f} to {np.percentile(starts, 99):+.1f}), "
          f"{outside} outside -4 to +8  found by {max(founds):.1f} symbols, "
          f"{max(found - start for found, start in zip(founds, starts)):.1f} after the start", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--packets", type=int, default=40)
    parser.add_argument("--sweep", choices=["noise", "offset", "ppm", "sets", "lead"], default="noise")
    arguments = parser.parse_args()
    rng = np.random.default_rng(1234)
    if arguments.sweep == "noise":
        for ebn0_db in (30, 20, 16, 14, 12, 10):
            report(f"Eb/N0 {ebn0_db} dB", run_point(rng, arguments.packets, ebn0_db, 50e3, 20, 0.01))
    if arguments.sweep == "offset":
        for offset in (50e3, 100e3, 150e3, 200e3, 250e3, 300e3):
            report(f"offset {offset / 1e3:.0f} kHz", run_point(rng, arguments.packets, 20, offset, 20, 0.01))
    if arguments.sweep == "sets":
        for ebn0_db in (40, 30, 20, 14, 12):
            report_sets(f"Eb/N0 {ebn0_db} dB, correlator", set_point(rng, arguments.packets, ebn0_db))
    if arguments.sweep == "lead":
        for ebn0_db, offset in ((40, 50e3), (40, 150e3), (40, 200e3), (20, 50e3), (20, 150e3), (14, 50e3)):
            report_leads(f"Eb/N0 {ebn0_db} dB, {offset / 1e3:.0f} kHz, lead", lead_point(rng, arguments.packets, ebn0_db, offset))
    if arguments.sweep == "ppm":
        for ppm in (20, 100, 200, 400):
            report(f"sample rate {ppm} ppm", run_point(rng, arguments.packets, 20, 50e3, ppm, 0.01))


if __name__ == "__main__":
    main()
