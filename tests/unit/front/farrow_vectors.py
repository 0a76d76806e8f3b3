"""Bit-exact reference of the sample buffer and Farrow interpolator, and
vector writer for their unit testbench."""

"""Vectors for the sample buffer and Farrow interpolator testbench, with the
reference model's interpolator as the expected result."""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import demod  # noqa: E402
import tables  # noqa: E402

BUFFER_WORDS = 512


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def lagrange(taps, t):
    x_m1, x_0, x_1, x_2 = taps
    return (x_m1 * -t * (t - 1) * (t - 2) / 6
            + x_0 * (t + 1) * (t - 1) * (t - 2) / 2
            - x_1 * (t + 1) * t * (t - 2) / 2
            + x_2 * (t + 1) * t * (t - 1) / 6)


def check_model():
    """The model's integer interpolator stays near 1.5 times the real cubic."""
    generator = random.Random(7)
    worst = 0.0
    for _ in range(20000):
        taps = [generator.randint(-512, 511) for _ in range(4)]
        mu = generator.randint(0, 255)
        exact = 1.5 * lagrange(taps, mu / 256)
        worst = max(worst, abs(demod.FarrowInterpolator.interpolate(*taps, mu) - exact))
    if worst > 2.0:
        raise SystemExit("model interpolator off by %.3f" % worst)
    return worst


def run(samples, first, start_addr, start_mu, timing_errors, lag, limit=None):
    """Symbols in order while their taps are in the buffer.

    first is the sample index of the start. The timing error of symbol k is
    applied before symbol k + 1 + lag starts, as the testbench returns it.
    """
    interpolator = demod.FarrowInterpolator()
    interpolator.start(start_addr, start_mu)
    symbols = []
    previous = start_addr
    while len(symbols) != limit:
        done = len(symbols)
        if done > lag:
            interpolator.apply_timing(timing_errors[done - 1 - lag])
        address = interpolator.symbol_address()
        first += (address - previous) % BUFFER_WORDS
        previous = address
        if first + 9 >= len(samples):
            break
        mu = (interpolator.position >> 8) & 0xFF

        def read(word, first=first, address=address):
            offset = (word - address + 1) % BUFFER_WORDS - 1
            return samples[first + offset]

        y_i, y_q, disc = interpolator.run_symbol(read)
        symbols.append((first, list(zip(y_i, y_q)), disc, address, mu))
    return symbols


def hex_words(path):
    return [int(line, 16) for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("//")]


def model_packet(number):
    """Samples and start of a unit-vector packet, cut after its last symbol's taps."""
    units = ROOT / "tests" / "cases" / "units"
    case = {0: "sets_ch0", 1: "sets_ch1"}[number]
    samples = []
    for word in hex_words(ROOT / "tests" / "cases" / (case + ".iq.hex")):
        sample_i = word & 0x3FF
        sample_q = word >> 10
        samples.append((sample_i - 1024 * (sample_i >> 9), sample_q - 1024 * (sample_q >> 9)))
    _, start_addr, start_mu, _, found_sample = hex_words(units / ("p%d_start.hex" % number))
    first = found_sample - ((found_sample - start_addr) % BUFFER_WORDS)
    errors = [e - 4096 * (e >> 11) for e in hex_words(units / ("p%d_interp_timing.hex" % number))]
    expected = hex_words(units / ("p%d_interp_out.hex" % number))
    symbols = run(samples, first, start_addr, start_mu, errors, 1, len(expected))
    for index, ((_, outputs, disc, address, mu), word) in enumerate(zip(symbols, expected)):
        fields = [(y_i, 12) for y_i, _ in outputs] + [(y_q, 12) for _, y_q in outputs]
        fields += [(disc, 16), (address, 16), (mu, 8)]
        packed = 0
        position = 0
        for value, width in fields:
            packed |= (value & ((1 << width) - 1)) << position
            position += width
        if packed != word:
            raise SystemExit("p%d symbol %d: reference run differs from the unit vector" % (number, index))
    last = symbols[-1][0] + 9
    return samples[:last + 1], found_sample + 1, first, start_addr, start_mu, errors, symbols


def tone(count, cycles_per_sample, amplitude, phase, generator, noise):
    samples = []
    for k in range(count):
        angle = 2 * math.pi * cycles_per_sample * k + phase
        i = round(amplitude * math.cos(angle) + generator.gauss(0, noise))
        q = round(amplitude * math.sin(angle) + generator.gauss(0, noise))
        samples.append((saturate(i, 10), saturate(q, 10)))
    return samples


SCENARIOS = {
    # name: start after, start address, mu, timing error bias, spread
    "lag":    (300, 100, 77, 0, 2047),
    "wait":   (4, 3, 200, 0, 300),
    "borrow": (250, 40, 12, 2047, 0),
    "carry":  (250, 40, 243, -2048, 0),
    "full":   (300, 90, 128, 0, 0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scenario", required=True, choices=sorted(SCENARIOS) + ["p0", "p1", "restart"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--samples", type=int, default=1500)
    arguments = parser.parse_args()

    worst = check_model()
    none = 0xFFFFF
    clear_at, restart_after, restart_addr, restart_mu, second = none, none, 0, 0, []
    if arguments.scenario in ("p0", "p1"):
        samples, start_after, _, start_addr, start_mu, errors, symbols = model_packet(
            int(arguments.scenario[1]))
        lag = 1
    else:
        name = "lag" if arguments.scenario == "restart" else arguments.scenario
        start_after, start_addr, start_mu, bias, spread = SCENARIOS[name]
        generator = random.Random(arguments.scenario)
        if arguments.scenario == "full":
            samples = [((-512, 511)[k % 2], (511, -512)[(k // 2) % 2])
                       for k in range(arguments.samples)]
        else:
            samples = tone(arguments.samples, 0.0173, 440, 0.4, generator, 6)
        errors = [saturate(bias + generator.randint(-spread, spread), 12)
                  for _ in range(arguments.samples)]
        lag = 0
        if arguments.scenario == "restart":
            # The clear drops the sample fed with it and restarts the buffer
            # at address 0 with the next one, mid-symbol of the first run.
            clear_at, restart_after, restart_addr, restart_mu = 703, 703 + 1 + 220, 37, 201
            symbols = run(samples[:clear_at], start_addr, start_addr, start_mu, errors, lag)
            second = run(samples[clear_at + 1:], restart_addr, restart_addr, restart_mu, errors, lag)
        else:
            symbols = run(samples, start_addr, start_addr, start_mu, errors, lag)

    lengths = [b[0] - a[0] for a, b in zip(symbols, symbols[1:])]
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    mask10 = (1 << 10) - 1
    mask12 = (1 << 12) - 1
    (out / "samples.hex").write_text("".join(
        "%05x\n" % (((q & mask10) << 10) | (i & mask10)) for i, q in samples))
    (out / "timing.hex").write_text("".join("%03x\n" % (e & mask12) for e in errors))
    (out / "expected.hex").write_text("".join(
        "%06x\n" % (((y_q & mask12) << 12) | (y_i & mask12))
        for _, outputs, *_ in symbols + second for y_i, y_q in outputs))
    (out / "disc.hex").write_text("".join("%04x\n" % (symbol[2] & 0xFFFF) for symbol in symbols + second))
    (out / "config.hex").write_text("".join("%05x\n" % v for v in (
        len(samples), start_after, start_addr % BUFFER_WORDS, start_mu, len(symbols), lag,
        clear_at, restart_after, restart_addr, restart_mu, len(second))))
    print("%s: %d symbols, lengths %s, KT_SHIFT %d, model within %.2f of the cubic" % (
        arguments.scenario, len(symbols) + len(second), sorted(set(lengths)), tables.KT_SHIFT, worst))


if __name__ == "__main__":
    main()
