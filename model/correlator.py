"""Bit-accurate model of the preamble correlator."""

import tables as t
from demod import to_signed

SEARCH, COLLECT, QUIET, DONE = range(4)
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
        self.block = [0] * 5
        self.past = [[0] * 4 for _ in range(t.WINDOW_HISTORY)]
        self.edges = [(0, False, False)] * t.EDGE_HISTORY
        self.window = [0] * 4
        self.edge_block = 0
        self.skip = 0
        self.reference_power = 0
        self.collected = 0
        self.state = SEARCH
        self.blocks_seen = 0
        self.above_count = 0
        self.searched = 0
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

        # Leaky sums for detection, plain block sums for the edge and the estimate
        terms = (rotated_real, rotated_imag, long_real, long_imag, power)
        if phase == 0:
            self.sums = [value - (value >> t.CORR_LEAK_SHIFT) for value in self.sums]
            self.block = [0] * 5
        self.sums = [total + value for total, value in zip(self.sums, terms)]
        self.block = [total + value for total, value in zip(self.block, terms)]
        if phase != 15:
            return None
        return self.evaluate(live_addr & 0x1F0)

    def evaluate(self, block_addr):
        magnitude = approximate_magnitude(self.sums[G_REAL], self.sums[G_IMAG])
        threshold = (self.sums[POWER] * t.DETECT_FACTOR) >> t.DETECT_SHIFT
        above = magnitude > threshold and self.sums[POWER] >= t.DETECT_POWER_MIN
        self.trace.append((block_addr, magnitude, self.sums[POWER], above, self.state))

        # Every block leaves its power and whether it alternates for the edge
        # search. The blocks of the search also leave their sums of g and l for
        # the window.
        block_magnitude = approximate_magnitude(self.block[G_REAL], self.block[G_IMAG])
        alternating = block_magnitude >= self.block[POWER] << t.EDGE_G_SHIFT
        weak = block_magnitude >= self.block[POWER] << t.EDGE_BRIDGE_SHIFT
        self.edges = self.edges[1:] + [(self.block[POWER] >> t.EDGE_POWER_SHIFT, alternating, weak)]
        newest = self.block[:4]
        older = self.past

        # The search waits for the power to double from its reference, so a
        # channel armed inside a packet, or one whose estimate was dropped,
        # never detects inside that packet or in the noise after it. The
        # reference follows P down, and the block's own power scaled by
        # WAIT_FLOOR_FACTOR, which falls to the noise as soon as a packet has
        # left while P still holds its tail. A block whose power is below its
        # share of P never ends the wait, so neither does that tail. The
        # search then runs for SEARCH_BLOCKS blocks from the last doubling or
        # the last block of unmodulated carrier, so a preamble that it missed
        # leaves it waiting for the next packet instead of detecting on the
        # payload, whatever the carrier lead. At a carrier block the leaky F
        # is near P in size at any offset and G is small.
        power = self.sums[POWER]
        block_power = self.block[POWER]
        f_magnitude = approximate_magnitude(self.sums[F_REAL], self.sums[F_IMAG])
        carrier = magnitude < power * t.CARRIER_G_FACTOR and f_magnitude >= power >> t.CARRIER_F_SHIFT
        doubled = power >= self.reference_power << 1
        rising = block_power << t.CORR_LEAK_SHIFT >= power
        if self.state == QUIET:
            if doubled and rising and power >= t.DETECT_POWER_MIN:
                self.state = SEARCH
                self.searched = 0
                self.reference_power = power
            else:
                self.reference_power = min(self.reference_power, power, block_power * t.WAIT_FLOOR_FACTOR)
            self.past = [newest] + older[:-1]
            return None

        if self.state == SEARCH:
            if self.blocks_seen < t.WARMUP_BLOCKS:
                self.blocks_seen += 1
                if self.blocks_seen == t.WARMUP_BLOCKS:
                    # The leaky sum holds 175/256 of its settled value after
                    # the warm-up, so P is taken 1.5 times.
                    self.state = QUIET
                    self.reference_power = self.sums[POWER] + (self.sums[POWER] >> 1)
                self.past = [newest] + older[:-1]
                return None
            self.above_count = self.above_count + 1 if above else 0
            if self.above_count < t.DETECT_BLOCKS:
                self.past = [newest] + older[:-1]
                self.searched += 1
                if carrier or doubled:
                    self.searched = 0
                if doubled:
                    self.reference_power = self.sums[POWER]
                if self.searched == t.SEARCH_BLOCKS:
                    self.state = QUIET
                    self.above_count = 0
                    self.reference_power = self.sums[POWER]
                return None
            self.open_window(block_addr, newest, older)
            if self.collected == t.ESTIMATE_BLOCKS:
                return self.finish()
            return None

        if self.skip:
            self.skip -= 1
        else:
            self.window = [total + value for total, value in zip(self.window, newest)]
            self.collected += 1
        self.reference_power = self.sums[POWER]
        if self.collected < t.ESTIMATE_BLOCKS:
            return None
        return self.finish()

    def edge_back(self):
        """Blocks from the detection back to the preamble's first alternating block.

        One weak block may be bridged, but only two alternating blocks in a
        row beyond it move the edge, so the onset of a carrier lead never does.
        """
        reference = self.edges[-1][0] + self.edges[-2][0]
        back = 0
        bridged = False
        beyond = 0
        for distance in range(t.EDGE_HISTORY):
            power, alternating, weak = self.edges[-1 - distance]
            if alternating and power << 4 >= reference * t.EDGE_POWER_FACTOR:
                beyond += 1
                if not bridged or beyond == t.EDGE_CONFIRM_BLOCKS:
                    back = distance
                    bridged = False
            elif weak and not bridged:
                bridged = True
                beyond = 0
            else:
                break
        return back

    def open_window(self, block_addr, newest, older):
        """The window starts WINDOW_OFFSET blocks after the edge, or as far back as the history reaches."""
        back = self.edge_back()
        self.state = COLLECT
        self.edge_block = (block_addr - (back << 4)) & 0x1F0
        self.reference_power = self.sums[POWER]
        self.window = [0] * 4
        self.collected = 0
        self.skip = max(0, t.WINDOW_OFFSET - 1 - back)
        stored = min(back - t.WINDOW_OFFSET, t.WINDOW_HISTORY)
        for sums in [newest] + older[:max(0, stored)]:
            if back < t.WINDOW_OFFSET:
                break
            self.window = [total + value for total, value in zip(self.window, sums)]
            self.collected += 1

    def finish(self):
        g_real, g_imag, f_real, f_imag = self.window
        angle_g, magnitude_g = cordic_vector(g_real, g_imag)
        angle_f, magnitude_f = cordic_vector(f_real, f_imag)
        ratio = divide(magnitude_g << t.RATIO_SHIFT, magnitude_f, t.RATIO_WIDTH)
        self.above_count = 0
        if ratio < t.RATIO_MIN or ratio >= t.RATIO_MAX:
            self.state = QUIET
            return None
        set_index = sum(1 for threshold in t.SET_THRESHOLDS if ratio >= threshold)
        half_f = to_signed(angle_f, 16) >> 1
        boundary = (half_f - angle_g + t.TIMING_OFFSET) & 0xFFFF
        start = ((self.edge_block - t.START_BACK) << 8) + (boundary >> 4)
        self.state = DONE
        return Estimate(set_index, (start >> 8) & 511, start & 255, half_f, ratio, self.edge_block)
