#!/usr/bin/env python3
"""Vectors for the top's scale bench, from the reference model's top_scale."""

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import sdn_model as model  # noqa: E402

EDGE_STRENGTHS = [0, 1, 2, 4095, 4096, 32768, 65534, 65535]


def tiles(seed):
    generator = random.Random(seed)
    cases = []

    # every mean count, low and high in its range of 16 sums
    for mean in range(241):
        for low in (True, False):
            if mean == 240 and not low:
                continue
            count_sum = 16 * mean + (0 if low else 15)
            strengths = [generator.choice(EDGE_STRENGTHS + [generator.randrange(65536)]) for _ in range(4)]
            cases.append((strengths, count_sum))

    # random tiles
    for _ in range(100):
        strengths = [generator.randrange(65536) for _ in range(4)]
        cases.append((strengths, generator.randrange(3841)))
    return cases


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "rtl_top", "unit")
    os.makedirs(folder, exist_ok=True)
    lines = []
    for strengths, count_sum in tiles(seed=11):
        scales = [model.top_scale(strength, count_sum) for strength in strengths]
        word = count_sum << 128
        for lane in range(4):
            word |= strengths[lane] << (16 * lane) | scales[lane] << (64 + 16 * lane)
        lines.append("%035x" % word)
    with open(os.path.join(folder, "scale_tiles.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "scale_len.hex"), "w") as handle:
        handle.write("%08x\n" % len(lines))
    print(f"top_scale_vectors: {len(lines)} tiles written to {folder}")


if __name__ == "__main__":
    main()
