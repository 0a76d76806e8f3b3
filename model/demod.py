"""Bit-accurate fixed-point model of one demodulator channel, unit by unit."""

import numpy as np

import tables as t

ADDRESS_MASK = 511
POSITION_FRACTION = 16
METRIC_BITS = 18
TRACEBACK_DEPTH = 64
TRACEBACK_BLOCK = 16
TIMING_LAG = 2


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# FARROW INTERPOLATOR

class FarrowInterpolator:
    """Cubic Lagrange interpolation of one symbol (8 outputs) and the boundary discriminator."""

    def __init__(self):
        self.position = 0
        self.previous_i = 0
        self.previous_q = 0

    def start(self, start_addr, start_mu):
        self.position = (start_addr << POSITION_FRACTION) | (start_mu << 8)
        self.previous_i = 0
        self.previous_q = 0

    def symbol_address(self):
        return (self.position >> POSITION_FRACTION) & ADDRESS_MASK

    def apply_timing(self, timing_error):
        step = timing_error >> t.KT_SHIFT
        self.position = (self.position - step) & ((ADDRESS_MASK + 1 << POSITION_FRACTION) - 1)

    @staticmethod
    def interpolate(x_minus, x0, x1, x2, mu):
        c3 = (x2 - x_minus) + 3 * (x0 - x1)
        c2 = 3 * (x1 + x_minus) - 6 * x0
        c1 = 6 * x1 - x2 - 3 * x0 - 2 * x_minus
        c0 = 6 * x0
        value = ((c3 * mu) >> 8) + c2
        value = ((value * mu) >> 8) + c1
        value = ((value * mu) >> 8) + c0
        return value >> 2

    def run_symbol(self, read):
        """Interpolate the symbol at the current position; read(addr) returns (i, q).

        Returns y_i[8], y_q[8], disc, and advances the position by 8 samples.
        """
        base = self.position >> POSITION_FRACTION
        mu = (self.position >> 8) & 0xFF
        taps = [read((base + offset) & ADDRESS_MASK) for offset in range(-1, 10)]
        y_i = []
        y_q = []
        for m in range(8):
            window = taps[m:m + 4]
            y_i.append(self.interpolate(window[0][0], window[1][0], window[2][0], window[3][0], mu))
            y_q.append(self.interpolate(window[0][1], window[1][1], window[2][1], window[3][1], mu))
        product = y_q[1] * self.previous_i - y_i[1] * self.previous_q
        disc = saturate(product >> t.DISC_SHIFT, 16)
        self.previous_i = y_i[7]
        self.previous_q = y_q[7]
        self.position = (self.position + (8 << POSITION_FRACTION)) & ((ADDRESS_MASK + 1 << POSITION_FRACTION) - 1)
        return y_i, y_q, disc


# MATCHED-FILTER BANK

class MatchedFilterBank:
    """Correlates one symbol's 8 samples with the 8 waveforms of the selected set."""

    def __init__(self, page_words):
        self.taps = np.zeros((t.NUM_SETS, t.NUM_WAVEFORMS, 8, 2), dtype=np.int64)
        for address, word in enumerate(page_words):
            set_index, waveform, pair = address >> 5, (address >> 2) & 7, address & 3
            for half in range(2):
                tap_i = to_signed(word >> (16 * half), 8)
                tap_q = to_signed(word >> (16 * half + 8), 8)
                self.taps[set_index, waveform, 2 * pair + half] = (tap_i, tap_q)

    def run_symbol(self, set_index, y_i, y_q, disc):
        y_i = np.array(y_i, dtype=np.int64)
        y_q = np.array(y_q, dtype=np.int64)
        tap_i = self.taps[set_index, :, :, 0]
        tap_q = self.taps[set_index, :, :, 1]
        sum_i = (tap_i * y_i - tap_q * y_q).sum(axis=1)
        sum_q = (tap_q * y_i + tap_i * y_q).sum(axis=1)
        z_i = [saturate(int(value) >> t.MF_SHIFT, 16) for value in sum_i]
        z_q = [saturate(int(value) >> t.MF_SHIFT, 16) for value in sum_q]
        return z_i, z_q, disc


# TRELLIS

class Trellis:
    """16-state add-compare-select with per-survivor phase and frequency."""

    STATES = np.arange(16)

    def __init__(self):
        self.sine = np.array(t.sine_table(), dtype=np.int64)
        self.phase_step = np.array(t.phase_step_table(), dtype=np.int64).reshape(t.NUM_SETS, 8)
        self.start(0, 0)

    def start(self, set_index, freq_init):
        self.set_index = set_index
        self.metric = np.zeros(16, dtype=np.int64)
        self.phase = (self.STATES * 256).astype(np.int64)
        self.frequency = np.full(16, freq_init, dtype=np.int64)

    def branches(self, z_i, z_q):
        """Branch metric and phase error for every (old state, new bit)."""
        z_i = np.array(z_i, dtype=np.int64)
        z_q = np.array(z_q, dtype=np.int64)
        index = self.phase >> 4
        sine = self.sine[index]
        cosine = self.sine[(index + 64) & 0xFF]
        metric = np.zeros((16, 2), dtype=np.int64)
        error = np.zeros((16, 2), dtype=np.int64)
        for bit in range(2):
            waveform = ((self.STATES & 3) << 1) | bit
            real = z_i[waveform] * cosine + z_q[waveform] * sine
            imag = z_q[waveform] * cosine - z_i[waveform] * sine
            metric[:, bit] = np.clip(real >> t.BM_SHIFT, -8192, 8191)
            error[:, bit] = np.clip(imag >> t.ERR_SHIFT, -8192, 8191)
        return metric, error

    def step(self, z_i, z_q, z_disc):
        """One step. Returns decisions (16-bit word), best_state and timing_error."""
        metric, error = self.branches(z_i, z_q)
        modulus = 1 << METRIC_BITS
        new_metric = np.zeros(16, dtype=np.int64)
        new_phase = np.zeros(16, dtype=np.int64)
        new_frequency = np.zeros(16, dtype=np.int64)
        decisions = 0
        for state in range(16):
            bit = state & 1
            low = state >> 1
            high = low | 8
            candidate_low = (self.metric[low] + metric[low, bit]) % modulus
            candidate_high = (self.metric[high] + metric[high, bit]) % modulus
            decision = 1 if to_signed(candidate_high - candidate_low, METRIC_BITS) > 0 else 0
            previous = high if decision else low
            decisions |= decision << state
            waveform = ((previous & 3) << 1) | bit
            branch_error = int(error[previous, bit])
            new_metric[state] = candidate_high if decision else candidate_low
            new_phase[state] = (int(self.phase[previous]) + int(self.phase_step[self.set_index, waveform])
                                + (int(self.frequency[previous]) >> 4)
                                + (branch_error >> t.KP_SHIFT)) & 0xFFF
            new_frequency[state] = saturate(int(self.frequency[previous]) + (branch_error >> t.KI_SHIFT), 16)
        self.metric = new_metric
        self.phase = new_phase
        self.frequency = new_frequency
        best = 0
        for state in range(1, 16):
            if to_signed(int(new_metric[state]) - int(new_metric[best]), METRIC_BITS) > 0:
                best = state
        newer = (best >> 1) & 1
        older = (best >> 2) & 1
        if newer == older:
            timing_error = 0
        elif newer:
            timing_error = saturate(z_disc, 12)
        else:
            timing_error = saturate(-z_disc, 12)
        return decisions, best, timing_error


# SURVIVOR MEMORY

class SurvivorMemory:
    """Block traceback: every 16 steps, trace 64 steps back from the best state and release 16 bits."""

    def __init__(self):
        self.decisions = []
        self.best = []
        self.released = 0
        self.bits = []

    def push(self, decisions, best_state):
        self.decisions.append(decisions)
        self.best.append(best_state)
        steps = len(self.decisions)
        if steps >= TRACEBACK_DEPTH and steps % TRACEBACK_BLOCK == 0:
            self.traceback(steps)

    def traceback(self, steps):
        """Bit j of the packet is bit 0 of the state after step j, counted from 1."""
        state = self.best[steps - 1]
        path = {}
        for step in range(steps, steps - TRACEBACK_DEPTH, -1):
            path[step] = state & 1
            state = ((self.decisions[step - 1] >> state) & 1) << 3 | (state >> 1)
        oldest = steps - TRACEBACK_DEPTH + 1
        for step in range(oldest, oldest + TRACEBACK_BLOCK):
            self.bits.append(path[step])

    def flush(self):
        """Release every remaining bit along the best path (model convenience at the end of a case)."""
        steps = len(self.decisions)
        state = self.best[steps - 1]
        path = []
        for step in range(steps, 0, -1):
            path.append(state & 1)
            state = ((self.decisions[step - 1] >> state) & 1) << 3 | (state >> 1)
        path.reverse()
        done = len(self.bits)
        self.bits.extend(path[done:])
