"""Vectors for the preamble correlator testbench, with the reference model's
correlator giving every expected estimate."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import channel  # noqa: E402
import correlator  # noqa: E402

CASES = ROOT / "tests" / "cases"
BUFFER_WORDS = 512
REARM_GAP = 20          # samples from a found to the next arming
SYMBOL = 8


def read_case(name):
    words = [line.strip() for line in (CASES / (name + ".iq.hex")).read_text().splitlines()
             if line.strip() and not line.startswith("//")]
    samples = []
    for word in words:
        value = int(word, 16)
        samples.append((to_signed(value & 0x3FF), to_signed(value >> 10)))
    return samples


def to_signed(value):
    return value - 1024 if value & 512 else value


def synthetic(seed, bursts, count, amplitude, ebn0_db, offset):
    rng = np.random.default_rng(seed)
    sample_i, sample_q = channel.receive(bursts, count, rng, amplitude, ebn0_db, offset,
                                         rng.uniform(0, 2 * np.pi), 20)
    return list(zip(sample_i.tolist(), sample_q.tolist()))


def packet(rng, h, start_sample, payload_bits=80):
    access = [int(bit) for bit in rng.integers(0, 2, 32)]
    bits = channel.preamble_bits(access[0]) + access + [int(bit) for bit in rng.integers(0, 2, payload_bits)]
    return channel.Burst(bits, h, start_sample)


def scenario(name):
    """Samples, samples after which the arm is dropped for one sample, and the spacing rule."""
    if name.startswith(("sets", "gaps", "workload")):
        return read_case(name), [], "even"
    rng = np.random.default_rng(5)
    if name == "noise":
        return synthetic(1, [], 6000, 300, 20.0, 0.0), [], "even"
    if name == "index":
        # h outside the sets first, which must not give an estimate, then
        # a usable packet. A disarm lands inside the second preamble.
        bursts = [packet(rng, 0.30, 400.3), packet(rng, 0.80, 2400.6), packet(rng, 0.52, 4400.1),
                  packet(rng, 0.46, 6400.7)]
        return synthetic(2, bursts, 8000, 400, 25.0, 30e3), [2460], "uneven"
    raise SystemExit("unknown scenario " + name)


def run(samples, disarms):
    """Estimates as (sample index, set, start_addr, start_mu, freq_init), and the dropped count."""
    model = correlator.PreambleCorrelator()
    dropped = [0]
    finish = model.finish

    def counted_finish():
        estimate = finish()
        if estimate is None:
            dropped[0] += 1
        return estimate

    model.finish = counted_finish
    estimates = []
    armed_from = 0
    for index, (sample_i, sample_q) in enumerate(samples):
        if index in disarms:
            model.arm()
            continue
        if index < armed_from:
            continue
        estimate = model.push(sample_i, sample_q, index % BUFFER_WORDS)
        if estimate is not None:
            estimates.append((index, estimate.set_index, estimate.start_addr, estimate.start_mu,
                              estimate.freq_init & 0xFFFF))
            model.arm()
            armed_from = index + REARM_GAP
    return estimates, dropped[0]


def check_unit_vectors(name, estimates):
    """The model's own unit vectors must agree with the first estimate of their case."""
    stems = {"sets_ch0": "p0", "sets_ch1": "p1"}
    if name not in stems:
        return
    words = [int(line, 16) for line in (CASES / "units" / (stems[name] + "_start.hex")).read_text().splitlines()
             if line.strip() and not line.startswith("//")]
    index, set_index, start_addr, start_mu, freq_init = estimates[0]
    if words != [set_index, start_addr, start_mu, freq_init, index]:
        raise SystemExit("%s: unit vector %s disagrees with the model" % (name, words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scenario", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    samples, disarms, spacing = scenario(arguments.scenario)
    estimates, dropped = run(samples, disarms)
    check_unit_vectors(arguments.scenario, estimates)

    rng = np.random.default_rng(9)
    gaps = [5 if spacing == "even" else int(rng.choice([5, 5, 5, 6, 9])) for _ in samples]
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "samples.hex").write_text("".join(
        "%01x%05x\n" % (gap, ((q & 0x3FF) << 10) | (i & 0x3FF)) for (i, q), gap in zip(samples, gaps)))
    (out / "found.hex").write_text("".join(
        "%05x%01x%03x%02x%04x\n" % estimate for estimate in estimates))
    (out / "disarm.hex").write_text("".join("%05x\n" % index for index in disarms + [0xFFFFF]))
    (out / "config.hex").write_text("".join("%05x\n" % value for value in (
        len(samples), len(estimates), REARM_GAP)))
    print("%s: %d samples, %d estimates, %d dropped by the ratio check" % (
        arguments.scenario, len(samples), len(estimates), dropped))


if __name__ == "__main__":
    main()
