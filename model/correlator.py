"""Bit-accurate model of the preamble correlator."""

import tables as t
from demod import to_signed

SEARCH, TRACK, DONE = range(3)
G_REAL, G_IMAG, F_REAL, F_IMAG, POWER = range(5)


def cordic_vector(x, y):
    """Angle (1/65536 turn) and magnitude (times 1.6468) of the vector (x, y)."""
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 1 << (t.CORDIC_ANGLE_BITS - 1)
    for index, step in enumerate(t.cordic_angles()):
        if y >= 0:
            x, y = x + (y >> index), y - (x >> index)
            angle += step
        else:
            x, y = x - (y >> index), y + (x >> index)
            angle -= step
    return angle & ((1 << t.CORDIC_ANGLE_BITS) - 1), x


def divide(numerator, denominator, width):
    """Unsigned quotient, clipped to width bits."""
    limit = (1 << width) - 1
    if denominator <= 0:
        return limit
    return min(limit, numerator // denominator)


def approximate_magnitude(real, imag):
    large = max(abs(real), abs(imag))
    small = min(abs(real), abs(imag))
    return large + (small >> 1)


class Estimate:
    def __init__(self, set_index, start_addr, start_mu, freq_init, ratio, block_addr):
        self.set_index = set_index
        self.start_addr = start_addr
        self.start_mu = start_mu
        self.freq_init = freq_init
        self.ratio = ratio
        self.block_addr = block_addr


class PreambleCorrelator:
    """Works on the live samples and gives one estimate per arming."""

    def __init__(self):
        self.weights = t.correlator_weights()
        self.arm()

    def arm(self):
        self.history = [(0, 0)] * 16
        self.sums = [0] * 5
        self.previous = [0] * 4
        self.older = [0] * 4
        self.state = SEARCH
        self.blocks_seen = 0
        self.above_count = 0
        self.best_magnitude = 0
        self.best_sums = [0] * 4
        self.best_block = 0
        self.hold = 0
        self.trace = []

    def push(self, sample_i, sample_q, live_addr):
        """One live sample. Returns the Estimate when `found` is due, else None."""
        if self.state == DONE:
            return None
        oldest_i, oldest_q = self.history[0]
        middle_i, middle_q = self.history[8]
        self.history = self.history[1:] + [(sample_i, sample_q)]
        shift = t.CORR_PRODUCT_SHIFT

        # Lag-8 products of this sample and of the one 8 earlier, and their difference
        new_real = (sample_i * middle_i + sample_q * middle_q) >> shift
        new_imag = (sample_q * middle_i - sample_i * middle_q) >> shift
        old_real = (middle_i * oldest_i + middle_q * oldest_q) >> shift
        old_imag = (middle_q * oldest_i - middle_i * oldest_q) >> shift
        diff_real = new_real - old_real
        diff_imag = new_imag - old_imag

        # Lag-16 product and power
        long_real = (sample_i * oldest_i + sample_q * oldest_q) >> shift
        long_imag = (sample_q * oldest_i - sample_i * oldest_q) >> shift
        power = (sample_i * sample_i + sample_q * sample_q) >> shift

        # Rotation by exp(-j 2 pi n / 16)
        phase = live_addr & 15
        weight_cos = self.weights[phase]
        weight_sin = self.weights[(phase + 12) & 15]
        rotated_real = diff_real * weight_cos + diff_imag * weight_sin
        rotated_imag = diff_imag * weight_cos - diff_real * weight_sin

        if phase == 0:
            self.sums = [value - (value >> t.CORR_LEAK_SHIFT) for value in self.sums]
        for index, value in enumerate((rotated_real, rotated_imag, long_real, long_imag, power)):
            self.sums[index] += value
        if phase != 15:
            return None
        estimate = self.evaluate(live_addr & 0x1F0)
        self.older = self.previous
        self.previous = self.sums[:4]
        return estimate

    def evaluate(self, block_addr):
        magnitude = approximate_magnitude(self.sums[G_REAL], self.sums[G_IMAG])
        threshold = (self.sums[POWER] * t.DETECT_FACTOR) >> t.DETECT_SHIFT
        above = magnitude > threshold and self.sums[POWER] >= t.DETECT_POWER_MIN
        self.trace.append((block_addr, magnitude, self.sums[POWER], above, self.state))

        if self.state == SEARCH:
            self.blocks_seen = min(self.blocks_seen + 1, t.WARMUP_BLOCKS + 1)
            counting = above and self.blocks_seen > t.WARMUP_BLOCKS
            self.above_count = self.above_count + 1 if counting else 0
            if self.above_count == t.DETECT_BLOCKS:
                self.state = TRACK
                self.keep_best(magnitude, block_addr)
            return None

        if magnitude > self.best_magnitude:
            self.keep_best(magnitude, block_addr)
            return None
        self.hold += 1
        if self.hold < t.PEAK_HOLD_BLOCKS:
            return None
        return self.finish()

    def keep_best(self, magnitude, block_addr):
        self.best_magnitude = magnitude
        self.best_sums = list(self.older)
        self.best_block = block_addr
        self.hold = 0

    def finish(self):
        g_real, g_imag, f_real, f_imag = self.best_sums
        angle_g, magnitude_g = cordic_vector(g_real, g_imag)
        angle_f, magnitude_f = cordic_vector(f_real, f_imag)
        ratio = divide(magnitude_g << t.RATIO_SHIFT, magnitude_f, t.RATIO_WIDTH)
        if ratio < t.RATIO_MIN or ratio >= t.RATIO_MAX:
            self.state = SEARCH
            self.above_count = 0
            return None
        set_index = sum(1 for threshold in t.SET_THRESHOLDS if ratio >= threshold)
        half_f = to_signed(angle_f, 16) >> 1
        boundary = (half_f - angle_g + t.TIMING_OFFSET) & 0xFFFF
        start = ((self.best_block - t.START_BACK) << 8) + (boundary >> 4)
        self.state = DONE
        return Estimate(set_index, (start >> 8) & 511, start & 255, half_f, ratio, self.best_block)
