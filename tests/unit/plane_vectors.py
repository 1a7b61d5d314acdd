#!/usr/bin/env python3
"""Write per-plane vectors for the partition bench from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import sdn_model  # noqa: E402


def plane_image(rng, rows, style):
    """Return a plane of rows x 144 samples (columns -8 to 135)."""
    if style == "flat":
        return [[65535] * 144 for _ in range(rows)]
    if style == "edge":
        return [[65535 if col >= 72 else 0 for col in range(144)] for _ in range(rows)]
    image = []
    for row in range(rows):
        line = []
        for col in range(144):
            base = 20000 + 15000 * ((row // 11 + col // 13) % 3)
            line.append(min(65535, max(0, base + rng.randint(-3000, 3000))))
        image.append(line)
    return image


def stripe_tiles(image, tile_rows):
    for t in range(tile_rows):
        for c in range(17):
            samples = [[image[8 * t + y][8 * c + x] for x in range(16)] for y in range(16)]
            yield t, c, samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--stripes", default="4", help="tile rows of each stripe, comma separated")
    parser.add_argument("--style", default="noise", choices=["noise", "flat", "edge"])
    parser.add_argument("--profile", default="random", choices=["random", "zero", "strong"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--profile-seed", type=int, default=None,
                        help="seed of the profile alone, to share it between cases")
    parser.add_argument("--reload-at", type=int, default=-1,
                        help="tile from which a second profile, loaded in load mode, applies")
    parser.add_argument("--width", type=int, default=sdn_model.W_DEFAULT)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out_dir, exist_ok=True)

    # Profiles and plane state
    profile_rng = rng if args.profile_seed is None else random.Random(args.profile_seed)
    if args.profile == "zero":
        profile = [0] * 64
    elif args.profile == "strong":
        profile = [(1 << 21) - 1 - 4096 * k for k in range(64)]
    else:
        profile = [profile_rng.randint(0, (1 << 21) - 1) >> profile_rng.randint(0, 12)
                   for _ in range(64)]
    second_profile = [profile_rng.randint(0, (1 << 21) - 1) for _ in range(64)]

    plane = sdn_model.Plane(0, args.width)
    plane.profile = list(profile)

    samples_out = []
    inputs = []
    scales = []
    for tile_rows in [int(text) for text in args.stripes.split(",")]:
        print(f"plane_vectors: stripe of {tile_rows} tile rows", flush=True)
        plane.new_stripe()
        image = plane_image(rng, 8 * tile_rows + 8, args.style)
        for t, c, samples in stripe_tiles(image, tile_rows):
            if len(scales) == args.reload_at:
                plane.profile = list(second_profile)
            scale = rng.randint(0, 65535)
            scales.append(scale)
            for y in range(16):
                for x in range(16):
                    tile_start = int(y == 0 and x == 0)
                    stripe_start = int(tile_start and t == 0 and c == 0)
                    inputs.append(stripe_start << 17 | tile_start << 16 | samples[y][x])
            for _key, values in plane.tile(t, c, samples, scale):
                samples_out.extend(values)

    with open(os.path.join(args.out_dir, "in.hex"), "w") as handle:
        handle.writelines(f"{word:05x}\n" for word in inputs)
    with open(os.path.join(args.out_dir, "scale.hex"), "w") as handle:
        handle.writelines(f"{value:04x}\n" for value in scales)
    with open(os.path.join(args.out_dir, "profile.hex"), "w") as handle:
        handle.writelines(f"{value:06x}\n" for value in profile)
    with open(os.path.join(args.out_dir, "profile2.hex"), "w") as handle:
        handle.writelines(f"{value:06x}\n" for value in second_profile)
    with open(os.path.join(args.out_dir, "out.hex"), "w") as handle:
        handle.writelines(f"{value:04x}\n" for value in samples_out)
    with open(os.path.join(args.out_dir, "counts.txt"), "w") as handle:
        handle.write(f"{len(inputs)} {len(scales)} {len(samples_out)} {args.reload_at}\n")
    print(f"plane_vectors: {len(inputs)} samples in, {len(scales)} tiles, "
          f"{len(samples_out)} samples out", flush=True)


if __name__ == "__main__":
    main()
