#!/usr/bin/env python3
"""Write the testbench's preamble case: single LE 2M packets at every phase of the correlator's blocks."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402
import tables  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
SYMBOL = tables.SAMPLES_PER_SYMBOL
BLOCK_PHASES = 16
SEGMENT_SAMPLES = 2304
SEGMENTS = 47
PDU_BITS = 64
RAMP_SYMBOLS = 2

# Fields of a packet's set word in the case information. Bits 2:0 hold the set
# whose h is nearest the packet's, bits 7:4 the variant and bits 11:8 the block
# phase. Bit 29 asks the sink for the preamble checks. Bit 31 leaves bit_index
# to be checked only for holding its value, since the testbench reads the set
# from CH_STATUS and allows one set either way.
VARIANT_SHIFT = 4
PHASE_SHIFT = 8
PREAMBLE_CHECKED = 0x2000_0000
SET_HELD = 0x8000_0000

ADVERTISING_ADDRESS = 0x8E89BED6

# Seeds of each channel's last segment, which draw its PDU and noise. With these the search of the
# correlator of commit 9e9bf05 is running when the burst starts, and its window opens on the
# preamble's second block.
SEARCHING_SEEDS = [34843, 54311, 28753, 44592]

# One packet a channel at 14 dB, where noise weakens one block inside the preamble. The edge search
# must bridge it, and the edge moves beyond it on two alternating blocks: where it needs four, the
# window falls into the access address and the set is three or more away. The packets were drawn
# with the model's channel and each decodes without error with the model.
BRIDGED = [(0.486, 493.82, 341.9, -6040.0, -20.0, 4.0314, 72152),
           (0.453, 500.47, 297.2, 25511.0, -20.0, 5.691, 31976),
           (0.47, 499.0, 282.5, -35012.0, 20.0, 3.8613, 19663),
           (0.456, 491.16, 385.7, -34094.0, 20.0, 0.4381, 64741)]

# Every channel also takes these, whose second alternating block beyond the bridged one lies 2, 3,
# 4, 6 and 7 blocks back from the detection, the fifth entry at 12 dB. Each was drawn so that a
# missed confirmation at that one distance gives a start or set out of bounds.
BRIDGED_DISTANCES = [(0.453, 489.08, 364.0, 5081.0, 20.0, 3.9825, 56859, 14.0),
                     (0.522, 494.41, 260.9, 28994.0, -20.0, 4.7144, 89880, 14.0),
                     (0.532, 498.09, 360.2, -37136.0, 20.0, 3.1682, 94322, 12.0),
                     (0.543, 495.31, 299.0, 10474.0, -20.0, 6.1849, 49494, 14.0),
                     (0.491, 495.9, 397.8, -46338.0, 20.0, 2.4598, 93277, 14.0)]

# Every channel also takes these two at 40 dB, where blocks of the quiet noise before the ramp
# alternate by chance. Only the power test keeps the edge from running back over them.
QUIET_ALTERNATING = [(0.544, 493.91, 313.1, -39310.0, -20.0, 1.3616, 38909),
                     (0.523, 495.75, 366.2, 45462.0, -20.0, 0.9664, 79097)]


class Variant:
    """One packet at all 16 block phases: its first preamble symbol starts at start + shift, shift 0 to 15.

    A variant with a seed draws its access address, PDU and noise from a generator of its own.
    """

    def __init__(self, name, start, h, amplitude, offset, ppm, carrier_phase, access_address=None,
                 pdu=None, ramp=True, lead_symbols=0, ebn0_db=None, seed=None):
        self.name = name
        self.start = start
        self.h = h
        self.amplitude = amplitude
        self.offset = offset
        self.ppm = ppm
        self.carrier_phase = carrier_phase
        self.access_address = access_address
        self.pdu = pdu
        self.ramp = ramp
        self.lead_symbols = lead_symbols
        self.ebn0_db = ebn0_db
        self.seed = seed


# ACCESS ADDRESSES

def address_bits(word):
    """The 32 access-address bits in the order sent, least significant first."""
    return [(word >> index) & 1 for index in range(32)]


def valid_access_address(word):
    """The Bluetooth Core rules for the access address of an LE 1M or 2M connection."""
    bits = address_bits(word)
    run = 1
    for index in range(1, 32):
        run = run + 1 if bits[index] == bits[index - 1] else 1
        if run > 6:
            return False
    if word == ADVERTISING_ADDRESS or bin(word ^ ADVERTISING_ADDRESS).count("1") == 1:
        return False
    if len({(word >> (8 * index)) & 0xFF for index in range(4)}) == 1:
        return False
    transitions = [bits[index] != bits[index - 1] for index in range(1, 32)]
    return sum(transitions) <= 24 and sum(transitions[26:]) >= 2


def random_access_address(rng):
    while True:
        word = int(rng.integers(0, 1 << 32))
        if valid_access_address(word):
            return word


def nearest_set(h):
    """The expected set is taken from the documents, never from the model's correlator."""
    return int(np.clip(np.round((h - tables.SET_INDEX[0]) / (tables.SET_INDEX[1] - tables.SET_INDEX[0])),
                       0, tables.NUM_SETS - 1))


# VARIANTS

def variants(rng):
    """The named packets, then drawn ones with a carrier lead or at full amplitude from the first sample."""
    late_pdu = [int(bit) for bit in rng.integers(0, 2, PDU_BITS)]
    named = [
        Variant("late start", 489.25, 0.455, 320, 0.0, 0.0, 0.3, 0x576A3557, late_pdu),
        Variant("late start, no ramp", 489.25, 0.455, 320, 0.0, 0.0, 0.3, 0x576A3557, late_pdu, ramp=False),
        Variant("ratio dropped", 492.66, 0.55, 320, -122.25e3, 35.69, 1.2942, 0x59BC2133, [0] * PDU_BITS),
        Variant("ratio dropped, no ramp", 492.66, 0.55, 320, -122.25e3, 35.69, 1.2942, 0x59BC2133,
                [0] * PDU_BITS, ramp=False),
        Variant("never found", 490.5, 0.57, 320, 140e3, -50.0, 2.0, 0xD12C576E),
    ]
    drawn = []
    for number in range(BLOCK_PHASES):
        drawn.append(Variant("carrier lead", 489 + rng.uniform(0, 1), rng.uniform(0.47, 0.53), rng.uniform(256, 480),
                             rng.choice([-1, 1]) * rng.uniform(0, 50e3), rng.choice([-20.0, 20.0]),
                             rng.uniform(0, 2 * np.pi), ramp=number % 2 == 0, lead_symbols=4 + number % 5,
                             ebn0_db=40.0))
    for number in range(BLOCK_PHASES + 2):
        drawn.append(Variant("full amplitude", 489 + rng.uniform(0, 1), tables.SET_INDEX[number % tables.NUM_SETS],
                             rng.uniform(256, 480), rng.choice([-1, 1]) * rng.uniform(0, 50e3),
                             rng.choice([-20.0, 20.0]), rng.uniform(0, 2 * np.pi), ramp=False, ebn0_db=40.0))
    return named, drawn


def searching_variants():
    """A burst at full amplitude from its first sample, met by a search that noise has already started."""
    return [Variant("search running", 385.84, 0.53, 425.6, 1224.0, -4.0, 6.1819, 0xB07630BA, ramp=False,
                    ebn0_db=40.0, seed=seed) for seed in SEARCHING_SEEDS]


def bridged_variants():
    """A packet at 14 dB whose edge lies beyond a block that noise weakened."""
    return [Variant("bridged block", start, h, amplitude, offset, ppm, carrier_phase, ebn0_db=14.0, seed=seed)
            for h, start, amplitude, offset, ppm, carrier_phase, seed in BRIDGED]


def quiet_variants():
    """Packets behind quiet noise whose blocks alternate by chance."""
    return [Variant("alternating noise", start, h, amplitude, offset, ppm, carrier_phase, ebn0_db=40.0, seed=seed)
            for h, start, amplitude, offset, ppm, carrier_phase, seed in QUIET_ALTERNATING]


def distance_variants():
    """Packets whose edge lies beyond a bridged block at each distance from the detection."""
    return [Variant("bridged block at each distance", start, h, amplitude, offset, ppm, carrier_phase,
                    ebn0_db=ebn0_db, seed=seed)
            for h, start, amplitude, offset, ppm, carrier_phase, seed, ebn0_db in BRIDGED_DISTANCES]


# SAMPLES

def transmit(variant, bits, start, rng):
    """One segment of samples. With a ramp and no lead this is the model's own channel."""
    burst = channel.Burst(bits, variant.h, start)
    noise = variant.ebn0_db is not None
    if variant.ramp and not variant.lead_symbols:
        return channel.receive([burst], SEGMENT_SAMPLES, rng, variant.amplitude, variant.ebn0_db or 0.0,
                               variant.offset, variant.carrier_phase, variant.ppm, noise)

    # Own envelope: an optional ramp, then any carrier lead at full amplitude
    times = np.arange(SEGMENT_SAMPLES) * (1 + variant.ppm * 1e-6)
    position = (times - start) / SYMBOL
    first = -variant.lead_symbols
    envelope = ((position >= first) & (position < len(bits))).astype(float)
    if variant.ramp:
        rising = (position >= first - RAMP_SYMBOLS) & (position < first)
        falling = (position >= len(bits)) & (position < len(bits) + RAMP_SYMBOLS)
        envelope[rising] = 1 + (position[rising] - first) / RAMP_SYMBOLS
        envelope[falling] = 1 - (position[falling] - len(bits)) / RAMP_SYMBOLS
    phase = channel.phase_at([burst], times) + 2 * np.pi * variant.offset * times / channel.SAMPLE_RATE
    signal = variant.amplitude * envelope * np.exp(1j * (phase + variant.carrier_phase))
    if noise:
        variance = SYMBOL * variant.amplitude ** 2 / 10 ** (variant.ebn0_db / 10)
        signal = signal + np.sqrt(variance / 2) * (rng.standard_normal(SEGMENT_SAMPLES)
                                                  + 1j * rng.standard_normal(SEGMENT_SAMPLES))
    sample_i = np.clip(np.round(signal.real), channel.IQ_MIN, channel.IQ_MAX).astype(np.int64)
    sample_q = np.clip(np.round(signal.imag), channel.IQ_MIN, channel.IQ_MAX).astype(np.int64)
    return sample_i, sample_q


def plan(named, drawn, searching, bridged, distances, quiet):
    """(variant number, variant, shift in samples) of each segment of each channel.

    Channels 0 to 2 share every named variant at every phase and the drawn
    ones, so that a three-channel bench sees them all. Channel 3 takes every
    named variant at a few phases and more drawn packets. Each channel ends
    with a searching variant of its own noise, a bridged one of its own, the
    bridged ones at each distance and the two behind alternating noise.
    """
    pairs = [(number, variant, shift) for number, variant in enumerate(named) for shift in range(BLOCK_PHASES)]
    lead, full = drawn[:BLOCK_PHASES], drawn[BLOCK_PHASES:]
    pairs += [(len(named), variant, shift) for shift, variant in enumerate(lead)]
    pairs += [(len(named) + 1, variant, shift % BLOCK_PHASES) for shift, variant in enumerate(full)]
    channels = [pairs[number::3] for number in range(3)]
    named_count = len(named) * BLOCK_PHASES
    spare = [(number, variant, (3 * turn + number) % BLOCK_PHASES) for number, variant in enumerate(named)
             for turn in range(5)]
    channels.append(spare + pairs[named_count:named_count + 6] + pairs[named_count + BLOCK_PHASES:][:7])
    for segments, variant, weakened in zip(channels, searching, bridged):
        segments.append((len(named) + 2, variant, 0))
        segments.append((len(named) + 3, weakened, 0))
        segments += [(len(named) + 4, variant, 0) for variant in distances]
        segments += [(len(named) + 5, variant, 0) for variant in quiet]
    for segments in channels:
        if len(segments) != SEGMENTS:
            sys.exit(f"preamble_case: a channel has {len(segments)} segments, not {SEGMENTS}")
    return channels


def write_hex(path, comment, lines):
    with open(path, "w") as handle:
        handle.write(f"// {comment}\n")
        for line in lines:
            handle.write(line + "\n")


def write_channel(number, segments, rng):
    generated = "Generated by tb/preamble_case.py"
    sample_i, sample_q, bits, info = [], [], [], [SEGMENTS * SEGMENT_SAMPLES, SEGMENTS]
    for index, (variant_number, variant, shift) in enumerate(segments):
        draw = rng if variant.seed is None else np.random.default_rng(variant.seed)
        access = variant.access_address if variant.access_address is not None else random_access_address(draw)
        pdu = variant.pdu if variant.pdu is not None else [int(bit) for bit in draw.integers(0, 2, PDU_BITS)]
        address = address_bits(access)
        expected = address + pdu
        start = variant.start + shift
        segment_i, segment_q = transmit(variant, channel.preamble_bits(address[0]) + expected, start, draw)
        sample_i.append(segment_i)
        sample_q.append(segment_q)
        phase = int(np.floor(start)) % BLOCK_PHASES
        set_word = nearest_set(variant.h) | variant_number << VARIANT_SHIFT | phase << PHASE_SHIFT
        info += [index * SEGMENT_SAMPLES + int(np.ceil(start)), len(expected), len(bits),
                 set_word | PREAMBLE_CHECKED | SET_HELD]
        bits += expected
    stem = os.path.join(CASES, f"preamble_ch{number}")
    pairs = zip(np.concatenate(sample_i), np.concatenate(sample_q))
    samples = [f"{(q & 0x3FF) << 10 | (i & 0x3FF):05x}" for i, q in pairs]
    write_hex(stem + ".iq.hex", f"{generated}: {{q[9:0], i[9:0]}} per sample at 16 MS/s", samples)
    write_hex(stem + ".bits.hex", f"{generated}: access address and PDU of each packet", [str(bit) for bit in bits])
    write_hex(stem + ".info.hex", f"{generated}: samples, packets, then start, bits, offset, set per packet",
              [f"{word:08x}" for word in info])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=4100, help="seed of the drawn packets and their noise")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    for word in (0x576A3557, 0x59BC2133, 0xD12C576E, 0xB07630BA):
        if not valid_access_address(word):
            sys.exit(f"preamble_case: access address {word:08x} breaks the rules")
    named, drawn = variants(rng)
    searching = searching_variants()
    bridged = bridged_variants()
    distances = distance_variants()
    quiet = quiet_variants()
    for number, segments in enumerate(plan(named, drawn, searching, bridged, distances, quiet)):
        write_channel(number, segments, rng)
    for number, variant in enumerate(named + drawn[:1] + drawn[BLOCK_PHASES:BLOCK_PHASES + 1] + searching[:1]
                                     + bridged[:1] + distances[:1] + quiet[:1]):
        print(f"variant {number}: {variant.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
