"""GFSK transmitter and channel for the reference model."""

import numpy as np

from tables import SAMPLES_PER_SYMBOL, phase_pulse

SYMBOL_RATE = 2.0e6
SAMPLE_RATE = SYMBOL_RATE * SAMPLES_PER_SYMBOL
IQ_MAX = 511
IQ_MIN = -512


def preamble_bits(first_address_bit):
    """16 alternating bits whose last bit differs from the access address's first bit."""
    last = 1 - first_address_bit
    return [(last + 15 - index) % 2 for index in range(16)]


class Burst:
    """One packet on air: bits, modulation index and where its first symbol starts."""

    def __init__(self, bits, h, start_sample):
        self.bits = list(bits)
        self.h = h
        self.start_sample = start_sample


PULSE_SPAN = 3
PULSE_STEPS = 1024
_PULSE_GRID = np.linspace(-PULSE_SPAN, PULSE_SPAN, 2 * PULSE_SPAN * PULSE_STEPS + 1)
_PULSE_TABLE = np.array([phase_pulse(t) for t in _PULSE_GRID])


def pulse_lookup(t):
    return np.interp(t, _PULSE_GRID, _PULSE_TABLE, left=0.0, right=0.5)


def phase_at(bursts, times):
    """Transmitted phase in radians at the given times (in nominal samples)."""
    phase = np.zeros(len(times))
    for burst in bursts:
        symbols = 2 * np.array(burst.bits) - 1
        position = (times - burst.start_sample) / SAMPLES_PER_SYMBOL
        inside = position >= -PULSE_SPAN
        local = position[inside]
        nearest = np.floor(local - 0.5).astype(np.int64)
        earlier = np.concatenate(([0], np.cumsum(symbols)))
        settled = np.clip(nearest - PULSE_SPAN, 0, len(symbols))
        total = 0.5 * earlier[settled]
        for offset in range(-PULSE_SPAN, PULSE_SPAN + 1):
            index = nearest + offset
            valid = (index >= 0) & (index < len(symbols)) & (index >= settled)
            weight = np.where(valid, symbols[np.clip(index, 0, len(symbols) - 1)], 0)
            total = total + weight * pulse_lookup(local - index - 0.5)
        phase[inside] += 2 * np.pi * burst.h * total
    return phase


def receive(bursts, num_samples, rng, amplitude, ebn0_db, frequency_offset=0.0,
            carrier_phase=0.0, ppm=0.0, noise=True, ramps=True):
    """Samples of one channel at 16 MS/s: 10-bit I and Q as integer arrays.

    Sample n is taken at n (1 + ppm 1e-6) nominal sample periods, so a
    positive ppm means a receiver clock that runs slow.
    """
    times = np.arange(num_samples) * (1 + ppm * 1e-6)
    phase = phase_at(bursts, times)
    on_air = np.zeros(num_samples, dtype=bool)
    ramp = np.ones(num_samples)
    for burst in bursts:
        position = (times - burst.start_sample) / SAMPLES_PER_SYMBOL
        on_air |= (position >= 0) & (position < len(burst.bits))
        if not ramps:
            continue
        ramp_up = (position >= -2) & (position < 0)
        ramp_down = (position >= len(burst.bits)) & (position < len(burst.bits) + 2)
        ramp[ramp_up] = np.clip(1 + position[ramp_up] / 2, 0, 1)
        ramp[ramp_down] = np.clip(1 - (position[ramp_down] - len(burst.bits)) / 2, 0, 1)
        on_air |= ramp_up | ramp_down
    envelope = amplitude * ramp * on_air
    total_phase = phase + 2 * np.pi * frequency_offset * times / SAMPLE_RATE + carrier_phase
    signal = envelope * np.exp(1j * total_phase)
    if noise:
        variance = SAMPLES_PER_SYMBOL * amplitude ** 2 / 10 ** (ebn0_db / 10)
        signal = signal + np.sqrt(variance / 2) * (rng.standard_normal(num_samples)
                                                  + 1j * rng.standard_normal(num_samples))
    sample_i = np.clip(np.round(signal.real), IQ_MIN, IQ_MAX).astype(np.int64)
    sample_q = np.clip(np.round(signal.imag), IQ_MIN, IQ_MAX).astype(np.int64)
    return sample_i, sample_q
