"""Sweeps of the model's margins: noise, carrier offset, sample-rate offset, modulation index, carrier lead, a weak packet after a strong one and bursts without a preamble."""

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


def burst_samples(bits, h, start, amplitude, offset, times, rng):
    """One packet with 2-symbol ramps at its own amplitude, carrier offset and phase."""
    symbol = tables.SAMPLES_PER_SYMBOL
    position = (times - start) / symbol
    length = len(bits)
    envelope = ((position >= 0) & (position < length)).astype(float)
    rising = (position >= -2) & (position < 0)
    falling = (position >= length) & (position < length + 2)
    envelope[rising] = 1 + position[rising] / 2
    envelope[falling] = 1 - (position[falling] - length) / 2
    phase = channel.phase_at([channel.Burst(bits, h, start)], times)
    phase += 2 * np.pi * offset * times / channel.SAMPLE_RATE + rng.uniform(0, 2 * np.pi)
    return amplitude * envelope * np.exp(1j * phase)


def pair_point(rng, packets, ebn0_db, gap_cycles, weak=True):
    """The correlator armed inside a strong packet 0 to 400 samples before its end, then a weak packet.

    The strong packet (400 further bits, amplitude 460 to 480) leaves the air
    gap_cycles before the weak one's ramp starts (amplitude 256 to 286), both
    h 0.45 to 0.55, ±50 kHz, ±20 ppm, noise at ebn0_db for amplitude 256.
    Without the weak packet, 3,000 samples of noise follow. Gives the missed
    weak packets, the detections anywhere else and the starts in symbols
    after the weak preamble's start.
    """
    symbol = tables.SAMPLES_PER_SYMBOL
    missed = 0
    elsewhere = 0
    starts = []
    for _ in range(packets):
        access = [int(bit) for bit in rng.integers(0, 2, 32)]
        strong = channel.preamble_bits(access[0]) + access + [int(bit) for bit in rng.integers(0, 2, 400)]
        access = [int(bit) for bit in rng.integers(0, 2, 32)]
        bits = channel.preamble_bits(access[0]) + access + [int(bit) for bit in rng.integers(0, 2, 64)]
        strong_start = rng.uniform(0, 400) - len(strong) * symbol
        off_air = strong_start + (len(strong) + 2) * symbol
        start = off_air + rng.uniform(*gap_cycles) / 5 + 2 * symbol
        total = int(start + (len(bits) + 20) * symbol) if weak else int(off_air + 3000)
        times = np.arange(total) * (1 + 20e-6 * rng.uniform(-1, 1))
        signal = burst_samples(strong, rng.uniform(0.45, 0.55), strong_start, rng.uniform(460, 480),
                               rng.uniform(-50e3, 50e3), times, rng)
        if weak:
            signal += burst_samples(bits, rng.uniform(0.45, 0.55), start, rng.uniform(256, 286),
                                    rng.uniform(-50e3, 50e3), times, rng)
        variance = symbol * 256 ** 2 / 10 ** (ebn0_db / 10)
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
            missed += weak
            continue
        found = (index - ((index - estimate.start_addr) & 511) + estimate.start_mu / 256 - start) / symbol
        if not weak or abs(found) > 10:
            elsewhere += 1
            missed += weak
        else:
            starts.append(found)
    return missed, elsewhere, starts


def payload_point(rng, packets, ebn0_db):
    """The correlator before a burst of 400 random bits without a preamble, ±300 kHz, amplitude 256 to 480.

    Gives the detections more than 30 symbols after the burst's start, which
    only a search held by carrier blocks can reach.
    """
    symbol = tables.SAMPLES_PER_SYMBOL
    late = 0
    for _ in range(packets):
        start = 300 + rng.uniform(0, 16)
        bits = [int(bit) for bit in rng.integers(0, 2, 400)]
        total = int(start + (len(bits) + 10) * symbol)
        times = np.arange(total) * (1 + 20e-6 * rng.uniform(-1, 1))
        amplitude = rng.uniform(256, 480)
        signal = burst_samples(bits, rng.uniform(0.45, 0.55), start, amplitude, rng.uniform(-300e3, 300e3), times, rng)
        variance = symbol * amplitude ** 2 / 10 ** (ebn0_db / 10)
        signal += np.sqrt(variance / 2) * (rng.standard_normal(total) + 1j * rng.standard_normal(total))
        sample_i = np.clip(np.round(signal.real), channel.IQ_MIN, channel.IQ_MAX).astype(np.int64)
        sample_q = np.clip(np.round(signal.imag), channel.IQ_MIN, channel.IQ_MAX).astype(np.int64)
        correlator = PreambleCorrelator()
        for index in range(total):
            if correlator.push(int(sample_i[index]), int(sample_q[index]), index & 511) is not None:
                late += (index - start) / symbol > 30
                break
    return late


def report_pairs(label, result):
    missed, elsewhere, starts = result
    starts = np.array(starts or [0.0])
    print(f"{label:40s} missed {missed:4d}  detected elsewhere {elsewhere:4d}  start {starts.min():+.1f} to "
          f"{starts.max():+.1f} symbols", flush=True)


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
    parser.add_argument("--sweep", choices=["noise", "offset", "ppm", "sets", "lead", "pair", "payload"], default="noise")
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
        for ebn0_db, offset in ((40, 50e3), (40, 150e3), (40, 200e3), (40, 300e3), (20, 50e3), (20, 150e3),
                                (20, 200e3), (20, 300e3), (14, 50e3)):
            report_leads(f"Eb/N0 {ebn0_db} dB, {offset / 1e3:.0f} kHz, lead", lead_point(rng, arguments.packets, ebn0_db, offset))
    if arguments.sweep == "pair":
        for ebn0_db, gap in ((40, (400, 450)), (40, (450, 600)), (40, (600, 1600)), (20, (400, 600)), (14, (400, 600))):
            report_pairs(f"Eb/N0 {ebn0_db} dB, gap {gap[0]} to {gap[1]} cycles",
                         pair_point(rng, arguments.packets, ebn0_db, gap))
        for ebn0_db in (40, 20, 14):
            report_pairs(f"Eb/N0 {ebn0_db} dB, noise after the packet", pair_point(rng, arguments.packets, ebn0_db, (0, 0), False))
    if arguments.sweep == "payload":
        for ebn0_db in (40, 20, 14, 12):
            late = payload_point(rng, arguments.packets, ebn0_db)
            print(f"Eb/N0 {ebn0_db} dB, no preamble              detected after 30 symbols {late:4d} of "
                  f"{arguments.packets}", flush=True)
    if arguments.sweep == "ppm":
        for ppm in (20, 100, 200, 400):
            report(f"sample rate {ppm} ppm", run_point(rng, arguments.packets, 20, 50e3, ppm, 0.01))


if __name__ == "__main__":
    main()
