"""Bit-exact reference of the sample buffer and Farrow interpolator, and
vector writer for their unit testbench."""

import argparse
import math
import pathlib
import random
import re

SAMPLES_PER_SYMBOL = 8
BUFFER_WORDS = 512


def table_constant(package, name):
    text = pathlib.Path(package).read_text()
    match = re.search(r"\b%s\s*=\s*(-?\d+)" % name, text)
    if not match:
        raise SystemExit("%s not found in %s" % (name, package))
    return int(match.group(1))


def farrow(x_m1, x_0, x_1, x_2, mu):
    """Cubic Lagrange interpolation at x_0 + mu/256, rounded half up."""
    w3 = (x_2 - x_m1) + 3 * (x_0 - x_1)
    w2 = 3 * (x_1 + x_m1) - 6 * x_0
    w1 = 6 * x_1 - x_2 - 3 * x_0 - 2 * x_m1
    h1 = (w3 * mu + w2 * 256) >> 4
    h2 = (h1 * mu + w1 * 4096) >> 8
    h3 = h2 * mu + 6 * x_0 * 4096
    return (h3 + 12288) // 24576


def lagrange(x_m1, x_0, x_1, x_2, t):
    return (x_m1 * -t * (t - 1) * (t - 2) / 6
            + x_0 * (t + 1) * (t - 1) * (t - 2) / 2
            - x_1 * (t + 1) * t * (t - 2) / 2
            + x_2 * (t + 1) * t * (t - 1) / 6)


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def run(samples, start_addr, start_mu, timing_errors, kt_shift, disc_shift):
    """Symbols in order while their taps exist: (y list, disc) each."""
    address = start_addr
    fraction = start_mu << 8
    previous = (0, 0)
    symbols = []
    while True:
        n = address
        if n + 9 >= len(samples) or n < 1:
            break
        mu = fraction >> 8
        outputs = []
        for m in range(SAMPLES_PER_SYMBOL):
            taps = samples[n + m - 1:n + m + 3]
            y_i = farrow(*[s[0] for s in taps], mu)
            y_q = farrow(*[s[1] for s in taps], mu)
            outputs.append((y_i, y_q))
        y1 = outputs[1]
        product = y1[1] * previous[0] - y1[0] * previous[1]
        disc = saturate(product >> disc_shift, 16)
        previous = outputs[7]
        symbols.append((n, mu, outputs, disc))
        error = timing_errors[len(symbols) - 1]
        position = (address << 16) + fraction + (8 << 16) - (error >> kt_shift)
        address, fraction = position >> 16, position & 0xFFFF
    return symbols


def check_reference():
    """Hold the integer interpolator to the real-valued Lagrange cubic."""
    generator = random.Random(7)
    worst = 0.0
    for _ in range(20000):
        taps = [generator.randint(-512, 511) for _ in range(4)]
        mu = generator.randint(0, 255)
        exact = lagrange(*taps, mu / 256)
        worst = max(worst, abs(farrow(*taps, mu) - exact))
    for mu in (0, 255):
        for taps in ([-512, 511, -512, 511], [511, -512, 511, -512]):
            worst = max(worst, abs(farrow(*taps, mu) - lagrange(*taps, mu / 256)))
    if worst > 0.55:
        raise SystemExit("integer interpolator off by %.3f" % worst)
    return worst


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
    parser.add_argument("--package", required=True)
    parser.add_argument("--scenario", required=True, choices=sorted(SCENARIOS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--samples", type=int, default=1500)
    arguments = parser.parse_args()

    kt_shift = table_constant(arguments.package, "KT_SHIFT")
    disc_shift = table_constant(arguments.package, "DISC_SHIFT")
    start_after, start_addr, start_mu, bias, spread = SCENARIOS[arguments.scenario]
    generator = random.Random(arguments.scenario)
    worst = check_reference()

    if arguments.scenario == "full":
        samples = [((-512, 511)[k % 2], (511, -512)[(k // 2) % 2])
                   for k in range(arguments.samples)]
    else:
        samples = tone(arguments.samples, 0.0173, 440, 0.4, generator, 6)
    errors = [saturate(bias + generator.randint(-spread, spread), 12)
              for _ in range(arguments.samples)]
    symbols = run(samples, start_addr, start_mu, errors, kt_shift, disc_shift)

    # The first tap of the first symbol sits one word below the start.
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
        for _, _, outputs, _ in symbols for y_i, y_q in outputs))
    (out / "disc.hex").write_text("".join("%04x\n" % (d & 0xFFFF) for *_, d in symbols))
    (out / "config.hex").write_text("".join("%03x\n" % v for v in (
        len(samples), start_after, start_addr % BUFFER_WORDS, start_mu, len(symbols))))
    print("%s: %d symbols, lengths %s, reference within %.3f of the cubic" % (
        arguments.scenario, len(symbols), sorted(set(lengths)), worst))


if __name__ == "__main__":
    main()
