"""Vectors for the CORDIC and divider testbench: edge cases and random vectors
through the reference model's own functions."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import correlator  # noqa: E402
import tables  # noqa: E402

INPUT_WIDTH = 26
LIMIT = 1 << (INPUT_WIDTH - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=3000)
    arguments = parser.parse_args()

    generator = random.Random(26)
    edges = [-LIMIT, -LIMIT + 1, -1, 0, 1, LIMIT - 1]
    vectors = [(x, y) for x in edges for y in edges]
    for _ in range(arguments.count):
        bits = generator.randint(1, INPUT_WIDTH - 1)
        vectors.append((generator.randint(-(1 << bits), (1 << bits) - 1),
                        generator.randint(-(1 << bits), (1 << bits) - 1)))

    lines = []
    for index, (x, y) in enumerate(vectors):
        angle, magnitude = correlator.cordic_vector(x, y)
        # The divisor is the next vector's magnitude, and sometimes zero or a
        # small value that makes the quotient clip.
        other_x, other_y = vectors[(index + 1) % len(vectors)]
        _, divisor = correlator.cordic_vector(other_x, other_y)
        boundary = magnitude >> (tables.RATIO_WIDTH - tables.RATIO_SHIFT)
        if index % 7 == 3:
            divisor = 0
        elif index % 7 == 5:
            divisor = max(1, magnitude >> generator.randint(0, 8))
        elif index % 7 == 6:
            divisor = max(0, boundary + generator.randint(-1, 1))
        ratio = correlator.divide(magnitude << tables.RATIO_SHIFT, divisor, tables.RATIO_WIDTH)
        mask = (1 << INPUT_WIDTH) - 1
        lines.append("%07x%07x%04x%07x%07x%04x" % (
            x & mask, y & mask, angle, magnitude, divisor, ratio))
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "estimate.hex").write_text("\n".join(lines) + "\n")
    (out / "count.hex").write_text("%05x\n" % len(lines))
    clipped = sum(1 for line in lines if int(line[-4:], 16) == (1 << tables.RATIO_WIDTH) - 1)
    print("estimate: %d vectors, %d clipped quotients" % (len(lines), clipped))


if __name__ == "__main__":
    main()
