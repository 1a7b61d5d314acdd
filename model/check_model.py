#!/usr/bin/env python3
"""Reference model self-checks."""

import argparse
import filecmp
import os
import random
import subprocess
import sys
import tempfile

import numpy as np

import sdn_model as m

failures = []


def check(condition, message):
    status = "ok  " if condition else "FAIL"
    print(f"{status} {message}", flush=True)
    if not condition:
        failures.append(message)


def random_frame(rng, width, count):
    # keep the magnitude inside the W-bit range, as block data always is
    limit = (1 << (width - 1)) - 1
    frames = []
    for _ in range(count):
        radius = rng.uniform(0, limit) * np.sqrt(rng.uniform(0, 1, 16))
        angle = rng.uniform(0, 2 * np.pi, 16)
        re = [int(v) for v in np.floor(radius * np.cos(angle))]
        im = [int(v) for v in np.floor(radius * np.sin(angle))]
        frames.append((re, im))
    return frames


def check_tables():
    check(m.w1[:8] == list(m.W1_HALF), "w1 matches the listed values")
    # sum the four overlapping window products of every sample position
    worst = 0.0
    for y in range(8):
        for x in range(8):
            total = 0
            for dy in (0, 8):
                for dx in (0, 8):
                    total += m.c2[y + dy][x + dx] ** 2
            worst = max(worst, abs(total / 2 ** 32 - 1))
    check(worst < 1e-3, f"2-D window products sum to one, largest error {worst:.2e}")

    lim_sum = max(sum(m.lim[y + dy][x + dx] for dy in (0, 8) for dx in (0, 8))
                  for y in range(8) for x in range(8))
    check(lim_sum <= 65535, f"four clamp limits add to at most 65535 ({lim_sum})")

    check(max(max(row) for row in m.RADIAL) == 62, "radial index reaches 62 at most")
    folded = sorted(m.fold(m.bitrev4(q)) for q in m.PROFILE_SLOTS)
    check(folded == list(range(9)), "profile slots cover every folded ky once")
    check(m.R_TABLE[1] == 65535 and m.R_TABLE[255] == 257, "R table ends")


def check_fft(width, rng):
    scale_error = 0.0
    inverse_error = 0.0
    before = m.halving_overflows
    for re, im in random_frame(rng, width, 400):
        x = np.array(re) + 1j * np.array(im)
        out_re, out_im = m.fft_fwd16(re, im, width)
        got = np.array(out_re) + 1j * np.array(out_im)
        want = np.fft.fft(x) / 16
        want = want[[m.bitrev4(p) for p in range(16)]]
        scale_error = max(scale_error, np.max(np.abs(got - want)))

        # inverse of a bit-reversed spectrum small enough not to saturate
        spectrum_re = [v >> 4 for v in re]
        spectrum_im = [v >> 4 for v in im]
        inv_re, inv_im = m.fft_inv16(spectrum_re, spectrum_im, width)
        natural = np.zeros(16, dtype=complex)
        for p in range(16):
            natural[m.bitrev4(p)] = spectrum_re[p] + 1j * spectrum_im[p]
        want_inv = np.fft.ifft(natural) * 16
        got_inv = np.array(inv_re) + 1j * np.array(inv_im)
        inverse_error = max(inverse_error, np.max(np.abs(got_inv - want_inv)))

    check(scale_error < 4.0, f"W={width} forward FFT against numpy, largest error {scale_error:.2f} LSB")
    check(inverse_error < 24.0, f"W={width} inverse FFT against numpy, largest error {inverse_error:.2f} LSB")
    check(m.halving_overflows == before, f"W={width} no halving left the range")


def check_gain(rng):
    # zero noise gives a gain near one
    worst = 32768
    for _ in range(2000):
        re = rng.integers(-65536, 65536)
        im = rng.integers(-65536, 65536)
        if re == 0 and im == 0:
            continue
        worst = min(worst, m.gain_value(int(re), int(im), 0, 65535))
    check(worst >= 32760, f"gain with a zero profile is at least {worst}")

    # compare against the real quotient
    error = 0.0
    for _ in range(4000):
        re = int(rng.integers(-65536, 65536))
        im = int(rng.integers(-65536, 65536))
        profile_value = int(rng.integers(0, 1 << 21))
        scale = int(rng.integers(0, 65536))
        power = re * re + im * im
        noise = (profile_value * scale) >> 4
        if power + noise == 0:
            continue
        ideal = min(32768.0, 32768.0 * power / (power + noise))
        error = max(error, abs(m.gain_value(re, im, profile_value, scale) - ideal))
    check(error < 4.0, f"gain against P/(P+N), largest error {error:.2f} of 32768")

    # a floor bounds the gain from below and leaves larger gains alone
    floor_rng = np.random.default_rng(11)
    wrong = 0
    for _ in range(4000):
        re = int(floor_rng.integers(-65536, 65536))
        im = int(floor_rng.integers(-65536, 65536))
        profile_value = int(floor_rng.integers(0, 1 << 21))
        scale = int(floor_rng.integers(0, 65536))
        floor = int(floor_rng.integers(0, m.FLOOR_MAX + 1))
        plain = m.gain_value(re, im, profile_value, scale)
        if m.gain_value(re, im, profile_value, scale, floor=floor) != max(plain, floor):
            wrong += 1
    check(wrong == 0, f"floored gain is max(G, floor), {wrong} of 4000 wrong")
    check(m.gain_value(0, 0, 0, 0, floor=12345) == 32768, "floored gain of a bin with P + N = 0 is 32768")
    check(m.gain_bin(12345, -321, (1 << 21) - 1, 65535, floor=m.FLOOR_MAX) == (12345, -321),
          "a floor of 32768 passes the bin unscaled")


def round_trip(width, rng, tiles):
    """Filter random tiles with a zero profile and overlap-add them."""
    height = 8 * (tiles + 1)
    image = rng.integers(0, 65536, size=(height, 144)).astype(np.int64)
    total = np.zeros((height, 144), dtype=np.int64)
    profile = [0] * 64
    for ty in range(tiles):
        for tx in range(17):
            top = 8 * ty
            left = 8 * tx
            samples = image[top:top + 16, left:left + 16].tolist()
            out = m.filter_tile(samples, profile, 65535, width)
            total[top:top + 16, left:left + 16] = np.minimum(
                total[top:top + 16, left:left + 16] + np.array(out), 65535)

    # keep rows and columns covered by four tiles
    inner_total = total[8:8 * tiles, 8:136]
    inner_image = image[8:8 * tiles, 8:136]
    difference = inner_total - inner_image
    return int(np.max(np.abs(difference))), float(np.sqrt(np.mean(difference ** 2))), float(np.mean(difference))


def check_block(rng):
    """A zero-profile stripe through the whole-block model, with a marker error."""
    image = rng.integers(0, 65536, size=(24, 144, 4))
    quads = []
    for t in range(2):
        for c in range(17):
            for q in range(256):
                y, x = divmod(q, 16)
                samples = [int(image[8 * t + y, 8 * c + x, k]) for k in range(4)]
                quads.append(m.make_quad(samples, 8, int(q == 0), int(q == 0 and c == 0 and t == 0)))
    events = [m.Event(0, m.WRITE_PAUSE, m.header(7), m.ADDR_LOAD, 1)]
    events += [m.Event(0, m.WRITE_PAUSE, m.header(7), m.ADDR_PROFILE + n, 0) for n in range(64)]
    events += [m.Event(0, m.WRITE_PAUSE, m.header(7), m.ADDR_LOAD, 0),
               m.Event(len(quads), m.STOP)]
    out, _, _ = m.run_case(quads, events)
    check(len(out) == 1024, f"one band of 1024 quads leaves ({len(out)})")
    worst = 0
    n = 0
    for block in range(16):
        for row in range(8):
            for col in range(8):
                for k in range(4):
                    got = (out[n] >> (16 * k)) & 0xFFFF
                    worst = max(worst, abs(got - int(image[8 + row, 8 + 8 * block + col, k])))
                n += 1
    check(worst <= 40, f"block output equals the input within {worst}")

    # a tile start one quad early in tile row 1 still gives band 0
    broken = quads[:17 * 256 + 100] + [quads[17 * 256 + 256]] + quads[17 * 256 + 101:17 * 256 + 140]
    events[-1] = m.Event(len(broken), m.STOP)
    out, _, _ = m.run_case(broken, events)
    check(len(out) == 1024, f"a marker error completes the tile row ({len(out)} quads)")


def ring_stream(packets, gap_after=None):
    """(valid, byte) entries of back-to-back packets, with one idle cycle after packet gap_after."""
    entries = []
    for number, packet in enumerate(packets):
        entries += [(1, byte) for byte in packet]
        if number == gap_after:
            entries.append((0, 0))
    return entries


def check_ring(rule):
    """Station arming around a ring reset, at the level of headers and of ring_out bytes."""
    read_id = [m.header(0, 0), m.ADDR_ID, 0xA5, 0xC3, 0x5A]
    write = [m.header(0), m.ADDR_STRENGTH0, 0x00, 0x10, 0x02]
    stations = len(m.RING_ORDER)

    # the ring idle through the reset: a packet on the third edge executes everywhere
    fall, rise = 10, 13
    ends = [last for ((_, last),) in m.ring_reset_windows([(fall, rise)])]
    first = rise + 2
    stream = [(0, 0)] * first + ring_stream([read_id, write]) + [(0, 0)] * 12
    headers = m.ring_headers(stream, ends, rule)
    check(all(found == [first, first + 5] for found in headers),
          f"ring ({rule}): idle through the reset, both packets execute at every station")
    out, _, _ = m.run_ring(stream, [(fall, rise)], rule)
    check(out[first + 5:first + 10] == [0x00, 0x00, 0x5D, 0x4E, 0x00],
          f"ring ({rule}): the top answers a read on the third edge after the reset")
    check(all(out[c] is None for c in range(fall, rise + 2)),
          f"ring ({rule}): ring_out_valid low in the reset and until the synchronizer releases")

    # idle only at the second edge after the rise: still armed in time
    stream = [(1, 0xB0)] * (rise + 1) + [(0, 0)] + ring_stream([read_id, write]) + [(0, 0)] * 12
    headers = m.ring_headers(stream, ends, rule)
    check(all(found == [first, first + 5] for found in headers),
          f"ring ({rule}): idle at the last of the four edges arms every station")

    # idle at one of the first three edges only: either outcome, but never a data byte as a header
    for idle in range(rise - 2, rise + 1):
        stream = [(0, 0)] * (idle - 10) + ring_stream([write] * 2) + [(0, 0)]
        stream += ring_stream([write] * 8, gap_after=5) + [(0, 0)] * 12
        after_gap = idle + 1 + 5 * 6 + 1
        starts = set(range(idle - 10, idle, 5)) | set(range(idle + 1, after_gap, 5))
        starts |= set(range(after_gap, after_gap + 10, 5))
        headers = m.ring_headers(stream, ends, rule)
        check(all(set(found) <= starts and after_gap in found for found in headers),
              f"ring ({rule}): idle {rise + 1 - idle} edges before the last, only real headers, all armed after the next idle")

    # back-to-back packets through the reset's end, at every byte position
    for position in range(m.PACKET_BYTES):
        packets = [write] * 12
        start = rise + 2 - position - 5 * 2
        stream = [(0, 0)] * start + ring_stream(packets, gap_after=7) + [(0, 0)] * 12
        after_gap = start + 5 * 8 + 1
        headers = m.ring_headers(stream, ends, rule)
        check(all(found == list(range(after_gap, after_gap + 20, 5)) for found in headers),
              f"ring ({rule}): reset ends before byte {position} of a stream, nothing executes before the idle cycle")
        out, placed, _ = m.run_ring(stream, [(fall, rise)], rule)
        strays = [entry for station in placed for entry, *_ in station.executed if fall <= entry < after_gap]
        check(not strays, f"ring ({rule}): reset ends before byte {position}, no stray write")
        unchanged = all(out[c] is None or out[c] == stream[c - stations][1]
                        for c in range(rise + 2, after_gap + stations))
        check(unchanged, f"ring ({rule}): reset ends before byte {position}, bytes come back unchanged")


def check_broadcast_gate():
    """Release 1.5 on the byte-level ring: station 0 refuses broadcasts unless the input is known stopped."""
    def write(station, address, data=0):
        return [m.header(station), address, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF]

    settle = [(0, 0)] * 20
    packets = [
        ("broadcast with CONTROL 1", write(7, m.ADDR_LOAD, 1), 20),
        ("", write(0, m.ADDR_CONTROL, 0), 2),
        ("", write(0, m.ADDR_COMMIT), 20),
        ("broadcast after the commit, before a FETCH", write(7, m.ADDR_FETCH), 20),
        ("", write(0, m.ADDR_FETCH), 20),
        ("broadcast with the input stopped and fetched", write(7, m.ADDR_FETCH), 20),
        ("", write(0, m.ADDR_COMMIT), 20),
        ("broadcast after a second commit", write(7, m.ADDR_FETCH), 20),
        ("", write(0, m.ADDR_FETCH), 20),
        ("broadcast after a second FETCH", write(7, m.ADDR_FETCH), 20),
        ("", write(0, m.ADDR_FETCH), 0),
        ("broadcast right behind a FETCH", write(7, m.ADDR_FETCH), 20),
        ("broadcast once that FETCH is answered", write(7, m.ADDR_LOAD, 1), 20),
        ("", write(3, m.ADDR_FETCH), 2),
        ("broadcast LOAD = 0 while station 3 is busy", write(7, m.ADDR_LOAD, 0), 20),
    ]
    refused_at = {
        2: {"broadcast with CONTROL 1", "broadcast after the commit, before a FETCH",
            "broadcast after a second commit", "broadcast right behind a FETCH",
            "broadcast LOAD = 0 while station 3 is busy"},
        1: {"broadcast LOAD = 0 while station 3 is busy"},
    }
    stream = list(settle)
    starts = []
    for name, packet, gap in packets:
        starts.append((name, len(stream)))
        stream += [(1, byte) for byte in packet] + [(0, 0)] * gap
    stream += settle
    for revision in (1, 2):
        out, stations, _ = m.run_ring(stream, [], revision=revision)
        for name, start in starts:
            if not name:
                continue
            refused = bool(out[start + len(m.RING_ORDER)] & 0x08)
            check(refused == (name in refused_at[revision]),
                  f"revision {revision}: {name} comes back {'refused' if refused else 'taken'}")

        # the busy partition's LOAD = 0: north-west ahead of it takes it; in release 1.5 none after it does
        last = starts[-1][1]
        takers = [number for station, number in zip(stations, m.RING_ORDER)
                  for entry, *_ in station.executed if entry == last]
        expected = [1] if revision == 2 else [1, 4, 2]
        check(takers == expected, f"revision {revision}: LOAD = 0 past a busy station 3 taken by stations {takers}")


def check_cases():
    """Rebuild every case of both releases and compare it with tests/cases and tests/cases-1.1.

    Release 1.5 has no set of its own. Its cases are built too, and every
    expectation in which they differ from release 1.1's is listed, which are
    the ones that release 1.5's bench moves.
    """
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for revision, release in ((0, "cases"), (1, "cases-1.1")):
        committed = os.path.join(root, "tests", release)
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(root, "model", "gen_cases.py"), "--revision",
                            str(revision), "--out", folder], check=True, stdout=subprocess.DEVNULL)
            for name in sorted(os.listdir(folder)):
                files = sorted(os.listdir(os.path.join(folder, name)))
                _, mismatch, errors = filecmp.cmpfiles(os.path.join(folder, name),
                                                       os.path.join(committed, name), files, shallow=False)
                check(not mismatch and not errors,
                      f"{release} {name} matches the model ({mismatch + errors or 'all files'})")

    committed = os.path.join(root, "tests", "cases-1.1")
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(root, "model", "gen_cases.py"), "--revision", "2",
                        "--out", folder], check=True, stdout=subprocess.DEVNULL)
        for name in sorted(os.listdir(folder)):
            for data in ("in.hex", "out.hex", "out_pre.hex", "len.hex"):
                built = os.path.join(folder, name, data)
                if os.path.exists(built):
                    check(filecmp.cmp(built, os.path.join(committed, name, data), shallow=False),
                          f"release 1.5 {name} {data} equals release 1.1's")
            for data in ("cfg.hex", "ring.hex"):
                built = os.path.join(folder, name, data)
                if not os.path.exists(built):
                    continue
                with open(built) as handle, open(os.path.join(committed, name, data)) as old:
                    moved = [(number, before.strip(), after.strip())
                             for number, (after, before) in enumerate(zip(handle, old)) if after != before]
                for number, before, after in moved:
                    print(f"     release 1.5 {name} {data} line {number}: {before} -> {after}")
                print(f"     release 1.5 {name} {data}: {len(moved)} expectations moved", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--tiles", type=int, default=24, help="tile rows in the round trip")
    parser.add_argument("--widths", default="17,16,15")
    parser.add_argument("--cases", action="store_true", help="also rebuild and compare the bench cases")
    parser.add_argument("--ring-rule", default="armed", choices=("armed", "restart"),
                        help="station rule to check; restart, a count from the reset's end, must fail")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    random.seed(args.seed)
    widths = [int(w) for w in args.widths.split(",")]

    print("checking tables", flush=True)
    check_tables()

    for width in widths:
        print(f"checking FFTs at W={width}", flush=True)
        check_fft(width, rng)

    print("checking gain", flush=True)
    check_gain(rng)

    print("checking station arming on the ring", flush=True)
    check_ring(args.ring_rule)

    print("checking broadcast refusal at station 0 (release 1.5)", flush=True)
    check_broadcast_gate()

    print("checking the whole-block model", flush=True)
    check_block(rng)

    print("zero-profile round trip against the input, inner samples", flush=True)
    for width in widths:
        largest, rms, mean = round_trip(width, rng, args.tiles)
        print(f"FIGURE round_trip W={width} largest {largest} rms {rms:.3f} mean {mean:+.3f}", flush=True)
        bound = 40 << (17 - width)
        check(largest <= bound, f"W={width} round trip largest error {largest} LSB (bound {bound})")

    if args.cases:
        print("rebuilding the bench cases", flush=True)
        check_cases()

    if failures:
        print(f"CHECK FAIL ({len(failures)})")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
