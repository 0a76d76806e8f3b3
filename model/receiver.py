"""One demodulator channel: the units of demod.py and correlator.py in the order the RTL runs them."""

from correlator import PreambleCorrelator
from demod import (ADDRESS_MASK, TIMING_LAG, FarrowInterpolator, MatchedFilterBank,
                   SurvivorMemory, Trellis, to_signed)


class Packet:
    """What the channel made of one detected packet."""

    def __init__(self, estimate, found_sample, start_position):
        self.estimate = estimate
        self.found_sample = found_sample
        self.start_position = start_position
        self.bits = []
        self.symbols = []


class DemodChannel:
    """Runs a whole case of one channel. `packet_end(position)` tells when to stop decoding.

    position is the absolute sample position of the decoded packet's start;
    the callback returns how many bits the packet needs from there, or None
    to decode until the samples run out.
    """

    def __init__(self, page_words, record=False):
        self.page_words = page_words
        self.record = record

    def run(self, sample_i, sample_q, bits_needed):
        buffer_i = [0] * (ADDRESS_MASK + 1)
        buffer_q = [0] * (ADDRESS_MASK + 1)
        correlator = PreambleCorrelator()
        interpolator = FarrowInterpolator()
        matched_filter = MatchedFilterBank(self.page_words)
        trellis = Trellis()
        packets = []
        packet = None
        survivor = None
        corrections = []
        symbol = 0
        needed = None
        symbol_n = 0
        symbol_address = 0

        def read(addr):
            return buffer_i[addr], buffer_q[addr]

        for index in range(len(sample_i)):
            addr = index & ADDRESS_MASK
            buffer_i[addr] = int(sample_i[index])
            buffer_q[addr] = int(sample_q[index])

            if packet is None:
                estimate = correlator.push(buffer_i[addr], buffer_q[addr], addr)
                if estimate is None:
                    continue
                symbol_n = index - ((addr - estimate.start_addr) & ADDRESS_MASK)
                symbol_address = estimate.start_addr
                packet = Packet(estimate, index, symbol_n + estimate.start_mu / 256)
                needed = bits_needed(packet.start_position)
                interpolator.start(estimate.start_addr, estimate.start_mu)
                trellis.start(estimate.set_index, estimate.freq_init)
                survivor = SurvivorMemory()
                corrections = []
                symbol = 0
                continue

            # The next symbol runs once its last sample (n + 9) is in the buffer.
            while needed is None or len(survivor.bits) < needed:
                while corrections and corrections[0][0] <= symbol:
                    interpolator.apply_timing(corrections.pop(0)[1])
                address = interpolator.symbol_address()
                symbol_n += to_signed(address - symbol_address, 9)
                symbol_address = address
                if symbol_n + 9 > index:
                    break
                mu = (interpolator.position >> 8) & 0xFF
                y_i, y_q, disc = interpolator.run_symbol(read)
                z_i, z_q, z_disc = matched_filter.run_symbol(packet.estimate.set_index, y_i, y_q, disc)
                decisions, best, timing_error = trellis.step(z_i, z_q, z_disc)
                survivor.push(decisions, best)
                corrections.append((symbol + TIMING_LAG, timing_error))
                if self.record:
                    packet.symbols.append(dict(n=symbol_n, address=address, mu=mu, y_i=y_i, y_q=y_q, disc=disc, z_i=z_i, z_q=z_q,
                                               decisions=decisions, best=best, timing_error=timing_error))
                symbol += 1

            if needed is not None and len(survivor.bits) >= needed:
                packet.bits = survivor.bits[:needed]
                packets.append(packet)
                packet = None
                correlator.arm()

        if packet is not None:
            survivor.flush()
            packet.bits = survivor.bits
            packets.append(packet)
        return packets
