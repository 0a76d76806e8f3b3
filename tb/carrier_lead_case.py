#!/usr/bin/env python3
"""Write the testbench's carrier_lead and offset_carrier cases: LE 2M packets, each behind an unmodulated carrier."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402
from preamble_case import CASES, PREAMBLE_CHECKED, SET_HELD, SYMBOL, address_bits, nearest_set, \
    random_access_address, write_hex  # noqa: E402

CHANNELS = 4
EBN0_DB = 40.0
TAIL_SYMBOLS = 120

# The last bit of a packet leaves the channel up to about 80 symbols after it was on air, and the
# channel must then search for 240 samples before the next carrier starts. Noise alone fills the
# gaps, and the first one starts at the arming, so it only needs the warm-up and that search.
FIRST_GAP_SYMBOLS = 40
GAP_SYMBOLS = 128

# Bits 21:16 of a packet's set word hold its carrier lead in symbols, and in the offset_carrier case
# bits 15:8 hold its carrier offset in steps of 5 kHz, signed.
LEAD_SHIFT = 16
OFFSET_SHIFT = 8
OFFSET_STEP = 5e3


class Settings:
    def __init__(self, seed, pdu_bits, leads, offset_range, named_channel, named_lead, named, named_start=None,
                 offset_field=False):
        self.seed = seed
        self.pdu_bits = pdu_bits
        self.leads = leads
        self.offset_range = offset_range
        self.named_channel = named_channel
        self.named_lead = named_lead
        self.named = named
        self.named_start = named_start
        self.offset_field = offset_field


# carrier_lead: carriers within 50 kHz of the channel, with channel 1's packet behind a carrier of
# 24 symbols named.
# offset_carrier: carriers 180 to 300 kHz off, either side, and a PDU of 12 bits, so that a packet
# with 20 preamble bits still ends within MAX_BITS 64. Channel 0's packet behind 28 symbols of
# carrier has its preamble at sample 7998.8, 39,994 cycles after the arming.
SETTINGS = {
    "carrier_lead": Settings(5170, 40, [10, 14, 19, 22, 24, 27, 31, 35, 39], (0.0, 50e3), 1, 24,
                             dict(h=0.499, offset=-31.3e3, ppm=-8.0, amplitude=401.0)),
    "offset_carrier": Settings(2318, 12, [12, 20, 23, 25, 28, 30, 33, 36, 39], (180e3, 300e3), 0, 28,
                               dict(h=0.451, offset=230.0e3, ppm=-3.0, amplitude=335.0), named_start=7998.8,
                               offset_field=True),
}


def draw_offset(rng, offset_range):
    """Up to the range's upper end where it starts at 0, otherwise between its ends, on a random side."""
    low, high = offset_range
    if low == 0.0:
        return rng.uniform(-high, high)
    return rng.choice([-1.0, 1.0]) * rng.uniform(low, high)


class Packet:
    def __init__(self, rng, lead, case, settings=None):
        settings = settings or dict(h=rng.uniform(0.45, 0.55), offset=draw_offset(rng, case.offset_range),
                                    ppm=rng.uniform(-20.0, 20.0), amplitude=rng.uniform(256, 480))
        self.lead = lead
        self.h = settings["h"]
        self.offset = settings["offset"]
        self.ppm = settings["ppm"]
        self.amplitude = settings["amplitude"]
        self.carrier_phase = rng.uniform(0, 2 * np.pi)
        address = address_bits(random_access_address(rng))
        self.expected = address + [int(bit) for bit in rng.integers(0, 2, case.pdu_bits)]
        self.bits = channel.preamble_bits(address[0]) + self.expected

    def label(self):
        return (f"lead {self.lead}, h {self.h:.3f}, {self.offset / 1e3:+.1f} kHz, {self.ppm:+.1f} ppm, "
                f"amplitude {self.amplitude:.0f}")


def transmit(packet, gap_symbols, tail_symbols, rng, start=None):
    """Noise, the carrier at full amplitude from its first sample, then the packet, all at the packet's own settings.

    Returns the samples and the preamble's start within them.
    """
    if start is None:
        start = SYMBOL * (gap_symbols + packet.lead) + rng.uniform(0, 2 * SYMBOL)
    length = int(np.ceil(start)) + SYMBOL * (len(packet.bits) + tail_symbols)
    times = np.arange(length) * (1 + packet.ppm * 1e-6)
    position = (times - start) / SYMBOL
    envelope = ((position >= -packet.lead) & (position < len(packet.bits))).astype(float)
    burst = channel.Burst(packet.bits, packet.h, start)
    phase = channel.phase_at([burst], times) + 2 * np.pi * packet.offset * times / channel.SAMPLE_RATE
    signal = packet.amplitude * envelope * np.exp(1j * (phase + packet.carrier_phase))
    variance = SYMBOL * packet.amplitude ** 2 / 10 ** (EBN0_DB / 10)
    signal = signal + np.sqrt(variance / 2) * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    sample_i = np.clip(np.round(signal.real), channel.IQ_MIN, channel.IQ_MAX).astype(np.int64)
    sample_q = np.clip(np.round(signal.imag), channel.IQ_MIN, channel.IQ_MAX).astype(np.int64)
    return sample_i, sample_q, start


def is_named(number, lead, case):
    return number == case.named_channel and lead == case.named_lead


def draw_channel(number, rng, case):
    packets = []
    for lead in case.leads:
        packets.append(Packet(rng, lead, case, case.named if is_named(number, lead, case) else None))
    return packets


def write_channel(name, number, packets, rng, case):
    generated = "Generated by tb/carrier_lead_case.py"
    sample_i, sample_q, bits, table = [], [], [], []
    offset = 0
    for index, packet in enumerate(packets):
        gap = FIRST_GAP_SYMBOLS if index == 0 else GAP_SYMBOLS
        tail = TAIL_SYMBOLS if index == len(packets) - 1 else 0

        # A named packet at a fixed sample of the case keeps at least the usual gap before its carrier.
        start = None
        if case.named_start is not None and is_named(number, packet.lead, case):
            start = case.named_start - offset
            if start < SYMBOL * (gap + packet.lead):
                raise SystemExit(f"{name} ch{number}: no room for the named packet at sample {case.named_start}")

        segment_i, segment_q, start = transmit(packet, gap, tail, rng, start)
        set_word = nearest_set(packet.h) | packet.lead << LEAD_SHIFT | PREAMBLE_CHECKED | SET_HELD
        if case.offset_field:
            set_word |= (int(round(packet.offset / OFFSET_STEP)) & 0xFF) << OFFSET_SHIFT
        table += [offset + int(np.ceil(start)), len(packet.expected), len(bits), set_word]
        sample_i.append(segment_i)
        sample_q.append(segment_q)
        bits += packet.expected
        offset += len(segment_i)
    info = [offset, len(packets)] + table
    stem = os.path.join(CASES, f"{name}_ch{number}")
    samples = [f"{(q & 0x3FF) << 10 | (i & 0x3FF):05x}"
               for i, q in zip(np.concatenate(sample_i), np.concatenate(sample_q))]
    write_hex(stem + ".iq.hex", f"{generated}: {{q[9:0], i[9:0]}} per sample at 16 MS/s", samples)
    write_hex(stem + ".bits.hex", f"{generated}: access address and PDU of each packet", [str(bit) for bit in bits])
    write_hex(stem + ".info.hex", f"{generated}: samples, packets, then start, bits, offset, set per packet",
              [f"{word:08x}" for word in info])
    return offset, table[0::4]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", choices=sorted(SETTINGS), default="carrier_lead", help="case to write")
    parser.add_argument("--seed", type=int, help="seed of every channel's packets and noise")
    args = parser.parse_args()
    case = SETTINGS[args.case]
    rng = np.random.default_rng(case.seed if args.seed is None else args.seed)
    for number in range(CHANNELS):
        packets = draw_channel(number, rng, case)
        total, starts = write_channel(args.case, number, packets, rng, case)
        print(f"{args.case} ch{number}: {total} samples")
        for index, packet in enumerate(packets):
            print(f"  packet {index}: {packet.label()}, preamble at sample {starts[index]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
