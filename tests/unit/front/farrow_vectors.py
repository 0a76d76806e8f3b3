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


def run(samples, start_addr, start_mu, timing_errors):
    """Symbols in order while their taps are in the buffer.

    Each symbol's timing error is applied before the next symbol starts,
    which is how the testbench returns it.
    """
    interpolator = demod.FarrowInterpolator()
    interpolator.start(start_addr, start_mu)
    first = start_addr
    symbols = []
    while first + 9 < len(samples):
        address = interpolator.symbol_address()

        def read(word, first=first, address=address):
            offset = (word - address + 1) % BUFFER_WORDS - 1
            return samples[first + offset]

        y_i, y_q, disc = interpolator.run_symbol(read)
        symbols.append((first, list(zip(y_i, y_q)), disc))
        interpolator.apply_timing(timing_errors[len(symbols) - 1])
        first += (interpolator.symbol_address() - address) % BUFFER_WORDS
    return symbols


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
    parser.add_argument("--scenario", required=True, choices=sorted(SCENARIOS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--samples", type=int, default=1500)
    arguments = parser.parse_args()

    start_after, start_addr, start_mu, bias, spread = SCENARIOS[arguments.scenario]
    generator = random.Random(arguments.scenario)
    worst = check_model()

    if arguments.scenario == "full":
        samples = [((-512, 511)[k % 2], (511, -512)[(k // 2) % 2])
                   for k in range(arguments.samples)]
    else:
        samples = tone(arguments.samples, 0.0173, 440, 0.4, generator, 6)
    errors = [saturate(bias + generator.randint(-spread, spread), 12)
              for _ in range(arguments.samples)]
    symbols = run(samples, start_addr, start_mu, errors)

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
        for _, outputs, _ in symbols for y_i, y_q in outputs))
    (out / "disc.hex").write_text("".join("%04x\n" % (d & 0xFFFF) for *_, d in symbols))
    (out / "config.hex").write_text("".join("%03x\n" % v for v in (
        len(samples), start_after, start_addr % BUFFER_WORDS, start_mu, len(symbols))))
    print("%s: %d symbols, lengths %s, KT_SHIFT %d, model within %.2f of the cubic" % (
        arguments.scenario, len(symbols), sorted(set(lengths)), tables.KT_SHIFT, worst))


if __name__ == "__main__":
    main()
