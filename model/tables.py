"""Waveform tables and algorithm constants of the GFSK trellis demodulator."""

from math import erf, exp, log, pi, sqrt

import numpy as np

# MODULATION
BT = 0.5
SAMPLES_PER_SYMBOL = 8
NUM_SETS = 8
NUM_WAVEFORMS = 8
SET_INDEX = [0.43 + 0.02 * index for index in range(NUM_SETS)]

# FORMATS
PHASE_BITS = 12
COEF_SCALE = 127
TRIG_SCALE = 511
SINE_ENTRIES = 256

# DATAPATH SHIFTS
MF_SHIFT = 5
BM_SHIFT = 11
ERR_SHIFT = 12
KP_SHIFT = 2
KI_SHIFT = 5
KT_SHIFT = 1
DISC_SHIFT = 3


# GFSK PHASE PULSE

def phase_pulse(t):
    """Integral of the BT = 0.5 frequency pulse of a symbol centred on t = 0, in symbols.

    Rises from 0 to 1/2, so that one symbol of +1 turns the phase by pi h.
    """
    sigma = sqrt(log(2)) / (2 * pi * BT)

    def normal_cdf(x):
        return 0.5 * (1 + erf(x / sqrt(2)))

    def integral(x):
        return x * normal_cdf(x) + exp(-x * x / 2) / sqrt(2 * pi)

    return sigma / 2 * (integral((t + 0.5) / sigma) - integral((t - 0.5) / sigma))


def waveform_phase(h, waveform, time):
    """Phase in radians at `time` (symbols from the symbol's start) of waveform w, relative to its start.

    Bits of w are b[k-1], b[k], b[k+1] from bit 2 down, and bit 1 means a
    positive frequency deviation.
    """
    bits = [(waveform >> 2) & 1, (waveform >> 1) & 1, waveform & 1]
    phase = 0.0
    for offset, bit in zip((-1, 0, 1), bits):
        symbol = 2 * bit - 1
        centre = offset + 0.5
        phase += 2 * pi * h * symbol * (phase_pulse(time - centre) - phase_pulse(-centre))
    return phase


# TABLES

def phase_step_table():
    """Delta(set, w) in 12-bit phase units, entry 8 set + w."""
    table = []
    for h in SET_INDEX:
        for waveform in range(NUM_WAVEFORMS):
            step = waveform_phase(h, waveform, 1.0) * (1 << PHASE_BITS) / (2 * pi)
            table.append(int(round(step)) % (1 << PHASE_BITS))
    return table


def coefficient_taps():
    """Conjugated taps as [set][w][m] pairs of (I, Q), 8-bit signed, 127 = 1.0."""
    taps = []
    for h in SET_INDEX:
        set_taps = []
        for waveform in range(NUM_WAVEFORMS):
            row = []
            for tap in range(SAMPLES_PER_SYMBOL):
                theta = waveform_phase(h, waveform, tap / SAMPLES_PER_SYMBOL)
                row.append((int(round(COEF_SCALE * np.cos(theta))),
                            int(round(-COEF_SCALE * np.sin(theta)))))
            set_taps.append(row)
        taps.append(set_taps)
    return taps


def coefficient_page():
    """The 256 words of one page in bank address order set*32 + w*4 + j."""
    words = []
    for set_taps in coefficient_taps():
        for row in set_taps:
            for pair in range(4):
                i0, q0 = row[2 * pair]
                i1, q1 = row[2 * pair + 1]
                word = (i0 & 0xFF) | (q0 & 0xFF) << 8 | (i1 & 0xFF) << 16 | (q1 & 0xFF) << 24
                words.append(word)
    return words


def sine_table():
    """sin(2 pi i / 256) with 511 = 1.0."""
    return [int(round(TRIG_SCALE * np.sin(2 * pi * index / SINE_ENTRIES))) for index in range(SINE_ENTRIES)]


SHIFT_NAMES = ["MF_SHIFT", "BM_SHIFT", "ERR_SHIFT", "KP_SHIFT", "KI_SHIFT", "KT_SHIFT", "DISC_SHIFT"]
CORRELATOR_CONSTANTS = [
    ("CORR_PRODUCT_SHIFT", None),
    ("CORR_LEAK_SHIFT", None),
    ("CORDIC_ITERATIONS", None),
    ("DETECT_FACTOR", "detect when |G| > (P x DETECT_FACTOR) >>> DETECT_SHIFT"),
    ("DETECT_SHIFT", None),
    ("DETECT_BLOCKS", "consecutive blocks above the threshold"),
    ("DETECT_POWER_MIN", "no detection while P is below this"),
    ("WARMUP_BLOCKS", "block ends after arming before the reference power is taken"),
    ("SEARCH_BLOCKS", "blocks that the search runs after P last doubled or the last carrier block before it waits again"),
    ("CARRIER_G_FACTOR", "a carrier block has |G| < CARRIER_G_FACTOR x P"),
    ("CARRIER_F_SHIFT", "and |F| >= P >> CARRIER_F_SHIFT"),
    ("WAIT_FLOOR_FACTOR", "the wait lowers its reference to WAIT_FLOOR_FACTOR x block P"),
    ("ESTIMATE_BLOCKS", "block sums in the estimate"),
    ("EDGE_HISTORY", "blocks that the edge search looks back over, the detection's included"),
    ("EDGE_POWER_SHIFT", "block power kept for the edge search"),
    ("EDGE_POWER_FACTOR", "an edge block has 16 P_b >= EDGE_POWER_FACTOR (P_b[D] + P_b[D-1])"),
    ("EDGE_G_SHIFT", "an edge block has |G_b| >= P_b << EDGE_G_SHIFT"),
    ("EDGE_BRIDGE_SHIFT", "a block with |G_b| >= P_b << EDGE_BRIDGE_SHIFT may be bridged"),
    ("EDGE_CONFIRM_BLOCKS", "alternating blocks beyond a bridged one that move the edge"),
    ("WINDOW_OFFSET", "window's first block after the edge block"),
    ("WINDOW_HISTORY", "earlier blocks whose sums are kept for the window"),
    ("RATIO_SHIFT", None),
    ("RATIO_WIDTH", None),
    ("RATIO_MIN", "ratios outside [RATIO_MIN, RATIO_MAX) return to search"),
    ("RATIO_MAX", None),
    ("TIMING_OFFSET", "1/65536 of two symbols"),
    ("START_BACK", "samples from the edge block's first sample back to the start"),
]


def correlator_tables():
    return [
        ("CORR_WEIGHT_TABLE", correlator_weights(), 6),
        ("CORDIC_ANGLE_TABLE", cordic_angles(), 16),
        ("SET_THRESHOLD_TABLE", SET_THRESHOLDS, RATIO_WIDTH),
    ]


# PREAMBLE CORRELATOR

CORR_PRODUCT_SHIFT = 7
CORR_LEAK_SHIFT = 2
CORR_WEIGHT_SCALE = 16
CORDIC_ITERATIONS = 14
CORDIC_ANGLE_BITS = 16
DETECT_FACTOR = 120
DETECT_SHIFT = 4
DETECT_BLOCKS = 2
# Power floor of detection. In a quiet gap P falls to tens of units, and the
# flooring of the products then leaves a bias in G that can pass the ratio
# test; a preamble at the least amplitude of the range (256) has P of about
# 15,000 at the first block that can detect.
DETECT_POWER_MIN = 1024
WARMUP_BLOCKS = 4
# Up to four blocks from the rise of power or the end of a carrier to the
# preamble's first alternating block, and the edge search's reach of
# EDGE_HISTORY - 1 blocks back from the detection
SEARCH_BLOCKS = 11
CARRIER_G_FACTOR = 3
CARRIER_F_SHIFT = 1
# Three times the settled P of the block's own power, so that a single quiet
# block of noise never takes the wait's reference below half of the noise's P
WAIT_FLOOR_FACTOR = 12
ESTIMATE_BLOCKS = 4
EDGE_HISTORY = 8
EDGE_POWER_SHIFT = 4
EDGE_POWER_FACTOR = 5
EDGE_G_SHIFT = 2
EDGE_BRIDGE_SHIFT = 1
EDGE_CONFIRM_BLOCKS = 2
WINDOW_OFFSET = 3
WINDOW_HISTORY = 3
RATIO_SHIFT = 8
RATIO_WIDTH = 13
RATIO_MIN = 2150
RATIO_MAX = 4600
TIMING_OFFSET = 16712
START_BACK = 8

# Ratio at the boundary between set i and i+1 (h = 0.44, 0.46, ..., 0.56),
# the median of noise-free runs of model/calibrate.py.
SET_THRESHOLDS = [2990, 3102, 3212, 3318, 3422, 3522, 3618]


def correlator_weights():
    """round(16 cos(2 pi n / 16)) for the sample address n modulo 16."""
    return [int(round(CORR_WEIGHT_SCALE * np.cos(2 * pi * n / 16))) for n in range(16)]


def cordic_angles():
    """atan(2^-i) in 1/65536 turn."""
    return [int(round(np.arctan(2.0 ** -index) * (1 << CORDIC_ANGLE_BITS) / (2 * pi)))
            for index in range(CORDIC_ITERATIONS)]

