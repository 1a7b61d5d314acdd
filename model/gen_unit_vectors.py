#!/usr/bin/env python3
"""Unit vectors for the datapath benches."""

import argparse
import os

import numpy as np

import sdn_model as m

FORMATS = """\
Unit vectors written by model/gen_unit_vectors.py, W = {width}.
Every line is one hex word, fields listed from the most significant end.
Signed fields are two's complement in their own width.

w1.hex           16 lines   w1[n] (16 bits)
c2.hex           256 lines  c2[y][x] at line 16*y + x (16 bits)
lim.hex          256 lines  lim[y][x] at line 16*y + x (16 bits)
twiddle.hex      10 lines   C (16 bits), S (16 bits) for e = 0 to 9
gain_table.hex   64 lines   T[i] (16 bits)
r_table.hex      256 lines  R[i] (16 bits), R[0] = 0 (unused)
radial.hex       256 lines  r (6 bits) at line 16*ky + kx
radial_pq.hex    256 lines  r (6 bits) at line 16*p + q, kx = bitrev4(p), ky = bitrev4(q)

fft_fwd_in.hex   16 lines a frame   re (W), im (W), natural order
fft_fwd_out.hex  16 lines a frame   re (W), im (W), output position 0 to 15 (bin bitrev4(p))
fft_inv_in.hex   16 lines a frame   re (W), im (W), position p holds bin bitrev4(p)
fft_inv_out.hex  16 lines a frame   re (W), im (W), natural order

analysis_in.hex   y (4), x (4), s (16)
analysis_out.hex  v (W)
synthesis_in.hex  y (4), x (4), r (W)
synthesis_out.hex o (16)

gain_profile.hex  64 lines a column group, 21-bit profile entries, one group for each
                  column group below (group g uses lines 64*g to 64*g + 63)
gain_in.hex       16 lines a column, columns grouped 16 to a group (one group per profile):
                  p (4), q (4), scale (16), re (W), im (W)
gain_out.hex      re' (W), im' (W), G (17)

top_scale_in.hex  strength (16), count sum (12)
top_scale_out.hex scale (16)

counts.txt        number of frames, samples, columns and groups in each file
"""


def pack(fields):
    value = 0
    bits = 0
    for field, width in fields:
        value = (value << width) | m.to_unsigned(field, width)
        bits += width
    digits = (bits + 3) // 4
    return f"{value:0{digits}x}"


def write(folder, name, lines):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {path} ({len(lines)} lines)", flush=True)


def disc_frames(rng, width, count, real_only=False):
    limit = (1 << (width - 1)) - 1
    frames = []
    for _ in range(count):
        radius = rng.uniform(0, limit) * np.sqrt(rng.uniform(0, 1, 16))
        angle = rng.uniform(0, 2 * np.pi, 16)
        re = [int(v) for v in np.floor(radius * np.cos(angle))]
        im = [int(v) for v in np.floor(radius * np.sin(angle))]
        if real_only:
            re = [abs(v) for v in re]
            im = [0] * 16
        frames.append((re, im))
    return frames


def fft_frames(rng, width):
    top = (1 << (width - 1)) - 1
    frames = []

    # impulses and single tones
    for n in range(16):
        re = [0] * 16
        re[n] = top
        frames.append((re, [0] * 16))
    amplitude = top - 64
    for k in range(16):
        re = [int(np.floor(amplitude * np.cos(2 * np.pi * k * n / 16))) for n in range(16)]
        im = [int(np.floor(amplitude * np.sin(2 * np.pi * k * n / 16))) for n in range(16)]
        frames.append((re, im))

    # flat frames at the extremes
    frames.append(([top] * 16, [0] * 16))
    frames.append(([0] * 16, [top] * 16))
    frames.append(([-top] * 16, [0] * 16))
    frames.append(([0] * 16, [0] * 16))

    # windowed sample rows and random frames
    for _ in range(32):
        y = int(rng.integers(0, 16))
        samples = [int(v) for v in rng.integers(0, 65536, 16)]
        frames.append(([m.analysis_window(samples[x], y, x, width) for x in range(16)], [0] * 16))
    frames += disc_frames(rng, width, 200)

    # drop frames that overflow a halving, which block data never reaches
    kept = []
    for re, im in frames:
        before = m.halving_overflows
        m.fft_fwd16(re, im, width)
        if m.halving_overflows == before:
            kept.append((re, im))
    print(f"dropped {len(frames) - len(kept)} forward frames that overflow a halving", flush=True)
    m.halving_overflows = 0
    return kept


def inverse_frames(rng, width):
    frames = []
    top = (1 << (width - 1)) - 1

    # spectra from the forward transform, the way the block sees them
    for re, im in disc_frames(rng, width, 100):
        frames.append(m.fft_fwd16(re, im, width))

    # saturating spectra
    for _ in range(40):
        re = [int(v) for v in rng.integers(-top - 1, top + 1, 16)]
        im = [int(v) for v in rng.integers(-top - 1, top + 1, 16)]
        frames.append((re, im))
    frames.append(([-top - 1] * 16, [-top - 1] * 16))
    frames.append(([top] * 16, [top] * 16))
    for p in range(16):
        re = [0] * 16
        re[p] = top >> 4
        frames.append((re, [0] * 16))
    return frames


def gain_groups(rng, width):
    top = (1 << (width - 1)) - 1
    groups = []
    profiles = [
        [0] * 64,
        [(1 << 21) - 1] * 64,
        [int(v) for v in rng.integers(0, 1 << 21, 64)],
        [int(v) for v in rng.integers(0, 1 << 12, 64)],
    ]
    for profile in profiles:
        columns = []
        for p in range(16):
            scale = int(rng.choice([0, 1, 65535, int(rng.integers(0, 65536))]))
            kind = int(rng.integers(0, 4))
            if kind == 0:
                re = [int(v) for v in rng.integers(-top - 1, top + 1, 16)]
                im = [int(v) for v in rng.integers(-top - 1, top + 1, 16)]
            elif kind == 1:
                re = [int(v) for v in rng.integers(-64, 64, 16)]
                im = [int(v) for v in rng.integers(-64, 64, 16)]
            elif kind == 2:
                re = [int(v) for v in rng.integers(-2, 3, 16)]
                im = [0] * 16
            else:
                re = [-top - 1 if q % 2 else top for q in range(16)]
                im = [top if q % 3 else -top - 1 for q in range(16)]
            columns.append((p, scale, re, im))
        groups.append((profile, columns))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=17)
    parser.add_argument("--out", default="build/model/unit")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    width = args.width
    rng = np.random.default_rng(args.seed)
    folder = args.out
    os.makedirs(folder, exist_ok=True)
    counts = []

    # constant tables
    write(folder, "w1.hex", [pack([(v, 16)]) for v in m.w1])
    write(folder, "c2.hex", [pack([(m.c2[y][x], 16)]) for y in range(16) for x in range(16)])
    write(folder, "lim.hex", [pack([(m.lim[y][x], 16)]) for y in range(16) for x in range(16)])
    write(folder, "twiddle.hex", [pack([(m.TWIDDLE_C[e], 16), (m.TWIDDLE_S[e], 16)]) for e in range(10)])
    write(folder, "gain_table.hex", [pack([(v, 16)]) for v in m.GAIN_TABLE])
    write(folder, "r_table.hex", [pack([(v, 16)]) for v in m.R_TABLE])
    write(folder, "radial.hex", [pack([(m.RADIAL[ky][kx], 6)]) for ky in range(16) for kx in range(16)])
    write(folder, "radial_pq.hex", [pack([(m.RADIAL[m.bitrev4(q)][m.bitrev4(p)], 6)])
                                     for p in range(16) for q in range(16)])

    # forward FFT
    frames = fft_frames(rng, width)
    lines_in = []
    lines_out = []
    for re, im in frames:
        out_re, out_im = m.fft_fwd16(re, im, width)
        lines_in += [pack([(re[n], width), (im[n], width)]) for n in range(16)]
        lines_out += [pack([(out_re[p], width), (out_im[p], width)]) for p in range(16)]
    write(folder, "fft_fwd_in.hex", lines_in)
    write(folder, "fft_fwd_out.hex", lines_out)
    counts.append(f"fft_fwd frames {len(frames)}")

    # inverse FFT
    frames = inverse_frames(rng, width)
    lines_in = []
    lines_out = []
    for re, im in frames:
        out_re, out_im = m.fft_inv16(re, im, width)
        lines_in += [pack([(re[p], width), (im[p], width)]) for p in range(16)]
        lines_out += [pack([(out_re[n], width), (out_im[n], width)]) for n in range(16)]
    write(folder, "fft_inv_in.hex", lines_in)
    write(folder, "fft_inv_out.hex", lines_out)
    counts.append(f"fft_inv frames {len(frames)}")

    # analysis window, every position with random and extreme samples
    lines_in = []
    lines_out = []
    for sample_set in range(4):
        for y in range(16):
            for x in range(16):
                if sample_set == 0:
                    s = 65535
                elif sample_set == 1:
                    s = 0
                else:
                    s = int(rng.integers(0, 65536))
                lines_in.append(pack([(y, 4), (x, 4), (s, 16)]))
                lines_out.append(pack([(m.analysis_window(s, y, x, width), width)]))
    write(folder, "analysis_in.hex", lines_in)
    write(folder, "analysis_out.hex", lines_out)
    counts.append(f"analysis samples {len(lines_in)}")

    # synthesis window, with negative values and values above the clamp
    top = (1 << (width - 1)) - 1
    lines_in = []
    lines_out = []
    for sample_set in range(5):
        for y in range(16):
            for x in range(16):
                if sample_set == 0:
                    r = top
                elif sample_set == 1:
                    r = -top - 1
                elif sample_set == 2:
                    r = m.analysis_window(65535, y, x, width)
                else:
                    r = int(rng.integers(-top - 1, top + 1))
                lines_in.append(pack([(y, 4), (x, 4), (r, width)]))
                lines_out.append(pack([(m.synthesis_window(r, y, x, width), 16)]))
    write(folder, "synthesis_in.hex", lines_in)
    write(folder, "synthesis_out.hex", lines_out)
    counts.append(f"synthesis samples {len(lines_in)}")

    # gain, column by column against a profile group
    profile_lines = []
    lines_in = []
    lines_out = []
    groups = gain_groups(rng, width)
    for profile, columns in groups:
        profile_lines += [pack([(v, 21)]) for v in profile]
        for p, scale, re, im in columns:
            kx = m.bitrev4(p)
            for q in range(16):
                value = profile[m.RADIAL[m.bitrev4(q)][kx]]
                gain = m.gain_value(re[q], im[q], value, scale, width)
                out_re, out_im = m.gain_bin(re[q], im[q], value, scale, width)
                lines_in.append(pack([(p, 4), (q, 4), (scale, 16), (re[q], width), (im[q], width)]))
                lines_out.append(pack([(out_re, width), (out_im, width), (gain, 17)]))
    write(folder, "gain_profile.hex", profile_lines)
    write(folder, "gain_in.hex", lines_in)
    write(folder, "gain_out.hex", lines_out)
    counts.append(f"gain groups {len(groups)} columns {len(lines_in) // 16}")

    # top scale, every count sum with a few strengths
    lines_in = []
    lines_out = []
    for strength in (0, 1, 4096, 30000, 65535, int(rng.integers(0, 65536))):
        for count_sum in range(0, 3841, 5):
            lines_in.append(pack([(strength, 16), (count_sum, 12)]))
            lines_out.append(pack([(m.top_scale(strength, count_sum), 16)]))
    write(folder, "top_scale_in.hex", lines_in)
    write(folder, "top_scale_out.hex", lines_out)
    counts.append(f"top_scale samples {len(lines_in)}")

    write(folder, "counts.txt", counts)
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write(FORMATS.format(width=width))
    print(f"halving overflows {m.halving_overflows}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
