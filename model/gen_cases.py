#!/usr/bin/env python3
"""Orthosie-SDN bench cases."""

import argparse
import os
import sys

import numpy as np

import sdn_model as m
from sdn_model import Event, header

CASES = ("workload", "stalls", "reset_main", "reset_ring", "profile", "commit",
         "markers", "fullscale", "zeroprof", "flush", "ringmid", "floor")

# Cases of each release, by ID revision. Release 1.5 (revision 2) has no set
# of its own: its bench moves release 1.1's expectations, and a set written
# with --out shows which ones.
RELEASE_CASES = {0: CASES[:11], 1: CASES, 2: CASES}
RELEASE_FOLDERS = {0: "tests/cases", 1: "tests/cases-1.1"}

ROW_QUADS = m.TILES_PER_ROW * m.QUADS_PER_TILE

# Largest difference between output and input with a zero profile, by FFT width
ZERO_PROFILE_BOUND = {17: 40, 16: 80, 15: 160}


# Image content

def natural_image(rng, height, planes=4, noise=900.0):
    """Padded plane image of height rows and 144 columns, with noise."""
    rows, cols = np.mgrid[0:height, 0:144].astype(float)
    base = 14000 + 9000 * np.sin(rows / 37.0 + 0.4) + 7000 * np.cos(cols / 53.0)

    # soft blobs
    for _ in range(6):
        center_row = rng.uniform(0, height)
        center_col = rng.uniform(0, 144)
        radius = rng.uniform(6, 30)
        level = rng.uniform(-9000, 16000)
        base += level * np.exp(-((rows - center_row) ** 2 + (cols - center_col) ** 2) / (2 * radius ** 2))

    # hard-edged objects
    for _ in range(5):
        top = int(rng.integers(0, height))
        left = int(rng.integers(0, 144))
        base[top:top + int(rng.integers(4, 30)), left:left + int(rng.integers(4, 40))] += rng.uniform(-12000, 20000)

    # fine texture
    base += 2500 * np.sin(cols * 0.9 + rows * 0.3) * np.exp(-((cols - 72) / 40.0) ** 2)

    image = np.zeros((height, 144, planes))
    for k in range(planes):
        gain = (1.0, 1.25, 1.15, 0.8)[k]
        image[:, :, k] = base * gain + rng.normal(0, noise * (1 + 0.2 * k), size=(height, 144))
    return np.clip(np.rint(image), 0, 65535).astype(np.int64)


def frame_counts(rng, height):
    rows, cols = np.mgrid[0:height, 0:144].astype(float)
    counts = 8 + 5 * np.sin(rows / 11.0) * np.cos(cols / 17.0) + rng.normal(0, 1.5, size=(height, 144))
    return np.clip(np.rint(counts), 1, 15).astype(np.int64)


def stripe_quads(image, counts, tile_rows, first_row=0):
    """Quads of tile rows first_row .. first_row + tile_rows - 1 of a padded image."""
    quads = []
    for t in range(first_row, first_row + tile_rows):
        for c in range(m.TILES_PER_ROW):
            for q in range(m.QUADS_PER_TILE):
                y, x = divmod(q, 16)
                row = 8 * t + y
                col = 8 * c + x
                samples = [int(image[row, col, k]) for k in range(4)]
                quads.append(m.make_quad(samples, int(counts[row, col]), int(q == 0),
                                         int(q == 0 and c == 0 and t == 0)))
    return quads


def expected_positions(tile_rows):
    """Padded (row, column) of every output sample of one stripe, in output order."""
    positions = []
    for band in range(tile_rows - 1):
        for block in range(16):
            for row in range(8):
                for col in range(8):
                    positions.append((8 + 8 * band + row, 8 + 8 * block + col))
    return positions


# Configuration sequences

def load_profile(index, station, profile):
    events = [Event(index, m.WRITE_PAUSE, header(station), m.ADDR_LOAD, 1)]
    events += [Event(index, m.WRITE_PAUSE, header(station), m.ADDR_PROFILE + n, value)
               for n, value in enumerate(profile)]
    events.append(Event(index, m.WRITE_PAUSE, header(station), m.ADDR_LOAD, 0))
    return events


def set_strengths(index, strengths, kind=m.WRITE_PAUSE, commit=True, enable=None):
    events = [Event(index, kind, header(0), m.ADDR_STRENGTH0 + k, value)
              for k, value in enumerate(strengths)]
    if enable is not None:
        events.append(Event(index, kind, header(0), m.ADDR_CONTROL, enable))
    if commit:
        events.append(Event(index, kind, header(0), m.ADDR_COMMIT, 0))
    return events


def fetch_check(index, station, mask, data=0):
    return Event(index, m.FETCH_CHECK, header(station), m.ADDR_FETCH, data, mask=mask)


def fetch_full(index, station, data=0):
    return Event(index, m.FETCH_FULL, header(station), m.ADDR_FETCH, data, mask=0xFFFFFF)


def read_check(index, station, address):
    return Event(index, m.READ_CHECK, header(station, 0), address, mask=0xFFFFFF)


def set_floors(index, floors, kind=m.WRITE_PAUSE, readback=True):
    """Floor writes to stations 1 to 4 in load mode; None leaves a plane as it is."""
    events = [Event(index, kind, header(7), m.ADDR_LOAD, 1)]
    for k, value in enumerate(floors):
        if value is not None:
            events.append(Event(index, kind, header(k + 1), m.ADDR_GAIN_FLOOR, value))
    if readback:
        events += [fetch_full(index, k + 1, FETCH_FLOOR) for k in range(4)]
    events.append(Event(index, kind, header(7), m.ADDR_LOAD, 0))
    return events


def plane_profile(level, slope, lowest=0):
    return [min((1 << 21) - 1, level + slope * r * r) if r >= lowest else 0 for r in range(64)]


# Top-level status bits
TOP_MARKER_ERROR = 0x01
TOP_STOPPED = 0x02
TOP_ENABLE = 0x04
TOP_SEARCHING = 0x08

# Partition status bits
PLANE_LOAD = 0x01
PLANE_REFUSED = 0x04

# FETCH selectors
FETCH_CLEAR = 0x01
FETCH_PROFILE = 0x40
FETCH_FLOOR = 0x80


# Cases

def case_workload(rng):
    rows = 6
    image = natural_image(rng, 8 * (rows + 1))
    counts = frame_counts(rng, 8 * (rows + 1))
    quads = stripe_quads(image, counts, rows)
    events = []
    for k in range(4):
        events += load_profile(0, k + 1, plane_profile(60 + 25 * k, 2 + k, lowest=1))
    events += set_strengths(0, [900, 1200, 700, 1500])
    events.append(Event(len(quads), m.STOP))
    note = "one stripe of 6 tile rows, natural content with noise, a profile of its own for each plane"
    return quads, events, note, (image, rows)


def case_stalls(rng):
    rows = 3
    first = natural_image(rng, 8 * (rows + 1))
    second = natural_image(rng, 8 * (rows + 1), noise=1500.0)
    counts = frame_counts(rng, 8 * (rows + 1))

    # one tile whose frame counts are all zero
    zero_counts = counts.copy()
    zero_counts[8:24, 40:56] = 0

    quads = stripe_quads(first, zero_counts, rows) + stripe_quads(second, counts, rows)
    events = load_profile(0, 7, plane_profile(80, 3, lowest=1))
    events += set_strengths(0, [1000, 800, 1300, 600])
    events.append(Event(len(quads), m.STOP))
    note = ("two stripes of 3 tile rows, broadcast profile, tile (1, 5) of the first stripe "
            "with all frame counts zero")
    return quads, events, note, None


def case_reset_main(rng):
    rows = 3
    first = natural_image(rng, 8 * (rows + 1))
    second = natural_image(rng, 8 * (rows + 1), noise=1200.0)
    counts = frame_counts(rng, 8 * (rows + 1))

    # the merge engine is not reset and runs on into tile row 1, tile 10, of the first stripe
    first_quads = stripe_quads(first, counts, rows)
    reset_index = ROW_QUADS + 8 * 256 + 138
    resume_end = ROW_QUADS + 10 * 256
    quads = first_quads[:resume_end] + stripe_quads(second, counts, rows)
    second_start = resume_end

    events = load_profile(0, 7, plane_profile(70, 3, lowest=1))
    events += set_strengths(0, [1100, 900, 1000, 700])
    events.append(Event(reset_index, m.RESET_MAIN))

    # check the reset status, then commit the kept ring registers one tile row later
    events.append(fetch_check(reset_index + 200, 0, 0x0F))
    events.append(Event(second_start + ROW_QUADS, m.WRITE_PAUSE, header(0), m.ADDR_COMMIT, 0))
    events.append(fetch_check(second_start + ROW_QUADS, 0, 0x0F))
    events.append(Event(len(quads), m.STOP))
    note = (f"main reset at quad {reset_index} (tile row 1, tile 8, quad 138); the stream runs on "
            f"and a new stripe starts at quad {second_start}; strengths stay 0 until a commit of "
            f"the kept ring registers at quad {second_start + ROW_QUADS}")
    return quads, events, note, None


def case_reset_ring(rng):
    rows = 3
    first = natural_image(rng, 8 * (rows + 1))
    second = natural_image(rng, 8 * (rows + 1), noise=1200.0)
    counts = frame_counts(rng, 8 * (rows + 1))
    quads = stripe_quads(first, counts, rows) + stripe_quads(second, counts, rows)
    second_start = rows * ROW_QUADS

    events = load_profile(0, 7, plane_profile(70, 3, lowest=1))
    events += set_strengths(0, [1100, 900, 1000, 700])
    reset_index = ROW_QUADS + 6 * 256 + 77
    events.append(Event(reset_index, m.RESET_RING))

    # the clk domain keeps its configuration, then new strengths at the next stripe
    events.append(fetch_check(reset_index + 300, 0, 0x0F))
    events += set_strengths(second_start, [500, 1500, 2500, 300])
    events.append(Event(len(quads), m.STOP))
    note = (f"ring reset at quad {reset_index} in mid-traffic; new strengths committed at the "
            f"second stripe's start (quad {second_start})")
    return quads, events, note, None


def case_profile(rng):
    rows = 2
    image = natural_image(rng, 8 * (rows + 1), noise=1400.0)
    counts = frame_counts(rng, 8 * (rows + 1))
    quads = stripe_quads(image, counts, rows)

    old_profile = plane_profile(200, 4, lowest=1)
    new_profile = plane_profile(30, 40, lowest=0)
    events = load_profile(0, 7, old_profile)
    events += set_strengths(0, [1000, 1000, 1000, 1000])

    # profile writes while streaming are refused
    refused_writes = [(300, 1, 5), (700, 2, 9), (1500, 7, 0), (2300, 3, 63), (3100, 4, 30)]
    for index, station, entry in refused_writes:
        events.append(Event(index, m.WRITE_FLOW, header(station), m.ADDR_PROFILE + entry,
                            0x1FFFFF))
    for station in range(1, 5):
        events.append(fetch_check(3600, station, PLANE_REFUSED | PLANE_LOAD))
    events.append(fetch_check(3600, 2, PLANE_REFUSED, data=1))
    events.append(fetch_check(3600, 2, PLANE_REFUSED))

    # load mode at a tile boundary in tile row 1
    boundary = ROW_QUADS + 6 * 256
    events.append(Event(boundary, m.WRITE_PAUSE, header(7), m.ADDR_LOAD, 1))
    events.append(fetch_check(boundary, 4, PLANE_LOAD))
    events += [Event(boundary, m.WRITE_PAUSE, header(7), m.ADDR_PROFILE + n, value)
               for n, value in enumerate(new_profile)]
    events.append(fetch_check(boundary, 1, 0xFF, data=0x40 | 9))
    events.append(fetch_check(boundary, 3, 0xFF, data=0x40 | 62))
    events.append(Event(boundary, m.WRITE_PAUSE, header(7), m.ADDR_LOAD, 0))
    events.append(fetch_check(boundary, 1, PLANE_LOAD | PLANE_REFUSED))
    events.append(Event(len(quads), m.STOP))
    note = (f"refused profile writes while streaming, sticky refused bit, then load mode at "
            f"quad {boundary} with a new broadcast profile")
    return quads, events, note, None


def case_commit(rng):
    rows = 2
    image = natural_image(rng, 8 * (rows + 1), noise=1400.0)
    counts = frame_counts(rng, 8 * (rows + 1))
    quads = stripe_quads(image, counts, rows)

    events = load_profile(0, 7, plane_profile(150, 5, lowest=1))
    events += set_strengths(0, [800, 1600, 400, 3000])

    # held commit at a tile boundary in tile row 0
    events += set_strengths(5 * 256, [3000, 200, 2400, 900])
    events.append(fetch_check(5 * 256, 0, TOP_STOPPED | TOP_ENABLE))

    # commit while streaming, a write right after it, a second commit while pending
    flow_tile = 9 * 256
    events += set_strengths(flow_tile - 192, [100, 4000, 1000, 2000], kind=m.WRITE_FLOW, commit=False)
    events.append(Event(flow_tile + 16, m.WRITE_FLOW, header(0), m.ADDR_COMMIT, 0))
    events.append(Event(flow_tile + 17, m.WRITE_FLOW, header(0), m.ADDR_STRENGTH0, 7777))
    events.append(Event(flow_tile + 18, m.WRITE_FLOW, header(0), m.ADDR_COMMIT, 0))

    # stop the input at a tile boundary, then restart it
    stop_index = 14 * 256
    events += set_strengths(stop_index, [2500, 2500, 2500, 2500], enable=0)
    events.append(fetch_check(stop_index, 0, TOP_STOPPED | TOP_ENABLE))
    events += set_strengths(stop_index, [600, 600, 3500, 3500], enable=1)
    events.append(fetch_check(stop_index, 0, TOP_STOPPED | TOP_ENABLE))

    # held commit in tile row 1
    events += set_strengths(ROW_QUADS + 4 * 256, [1200, 1200, 1200, 1200])
    events.append(Event(len(quads), m.STOP))
    note = ("commits at tile boundaries, a commit while streaming (active at the next tile), "
            "a refused second commit, and an input stop and restart")
    return quads, events, note, None


def case_markers(rng):
    image = natural_image(rng, 8 * 3, noise=1000.0)
    other = natural_image(rng, 8 * 3, noise=1000.0)
    counts = frame_counts(rng, 8 * 3)
    full = stripe_quads(image, counts, 2)
    second = stripe_quads(other, counts, 1)
    quads = []
    events = load_profile(0, 7, plane_profile(90, 3, lowest=1))
    events += set_strengths(0, [1000, 1100, 1200, 1300])

    # stripe A: tile 2 of tile row 1 starts one quad early
    early_error = ROW_QUADS + 2 * 256 - 1
    quads += full[:early_error]
    quads += full[ROW_QUADS + 2 * 256:ROW_QUADS + 3 * 256]
    events.append(fetch_check(len(quads), 0, TOP_MARKER_ERROR | TOP_SEARCHING, data=1))
    events.append(fetch_check(len(quads), 0, TOP_MARKER_ERROR | TOP_SEARCHING))

    # stripe B: tile 2 of tile row 0 starts one quad late
    stripe_b = len(quads)
    quads += second[:2 * 256]
    quads.append(m.make_quad([1, 2, 3, 4], 5))
    quads += second[2 * 256:3 * 256]
    events.append(fetch_check(len(quads), 0, TOP_MARKER_ERROR | TOP_SEARCHING, data=1))

    # stripe C: a stripe start at tile 3 of tile row 0 begins stripe D at once
    stripe_c = len(quads)
    quads += second[:3 * 256]
    stripe_d = len(quads)
    events.append(fetch_check(stripe_d, 0, TOP_MARKER_ERROR | TOP_SEARCHING))
    quads += full[:256]
    events.append(fetch_check(len(quads), 0, TOP_MARKER_ERROR | TOP_SEARCHING, data=1))

    # stripe D: tile 1 ends with a stripe start one quad early, which begins stripe E
    quads += full[256:511]
    stripe_e = len(quads)
    quads += full[:256]
    events.append(fetch_check(len(quads), 0, TOP_MARKER_ERROR | TOP_SEARCHING))
    events.append(Event(len(quads), m.STOP))
    note = (f"stripe A at 0 (tile start one quad early at quad {early_error}, band 0 completed "
            f"with zero quads), stripe B at {stripe_b} (tile start one quad late), stripe C at "
            f"{stripe_c} (stripe start in mid row begins stripe D at {stripe_d}), stripe E at "
            f"{stripe_e} (stripe start one quad early)")
    return quads, events, note, None


def case_fullscale(rng):
    rows = 2
    height = 8 * (rows + 1)
    image = np.zeros((height, 144, 4), dtype=np.int64)

    # flat full scale, vertical and horizontal edges, a checkerboard and zeros
    pattern = np.zeros((height, 144), dtype=np.int64)
    pattern[:, 0:40] = 65535
    pattern[:, 52:68] = 65535
    pattern[12:, 76:100] = 65535
    for row in range(height):
        for col in range(104, 144):
            pattern[row, col] = 65535 if ((row // 3 + col // 5) % 2) else 0
    for k in range(4):
        image[:, :, k] = pattern if k % 2 == 0 else pattern[:, ::-1]
    counts = np.full((height, 144), 15, dtype=np.int64)
    counts[:, 60:] = 1
    quads = stripe_quads(image, counts, rows)

    # planes 0 and 2 with a zero profile, 1 and 3 strongly low-pass
    events = load_profile(0, 1, [0] * 64)
    events += load_profile(0, 2, [0] + [(1 << 21) - 1] * 63)
    events += load_profile(0, 3, [0] * 64)
    events += load_profile(0, 4, plane_profile(0, 3000, lowest=1))
    events += set_strengths(0, [65535, 65535, 65535, 65535])
    events += set_strengths(ROW_QUADS + 8 * 256, [0, 65535, 20000, 4000])
    events.append(Event(len(quads), m.STOP))
    note = ("full-scale flat regions and edges; planes 0 and 2 with a zero profile, planes 1 and 3 "
            "with strong gain")
    return quads, events, note, None


def cosine_image(rng, height):
    """Random columns, then cosines along x only and along y only."""
    image = np.zeros((height, 144, 4), dtype=np.int64)
    rows, cols = np.mgrid[0:height, 0:144].astype(float)
    image[:, :, 0] = rng.integers(0, 65536, size=(height, 144))
    for k, axis in ((1, cols), (2, rows), (3, None)):
        plane = np.zeros((height, 144))
        for region in range(6):
            left = 24 * region
            frequency = (1, 2, 3, 5, 7, 8)[region]
            if axis is None:
                along = cols if region % 2 == 0 else rows
            else:
                along = axis
            wave = 32768 + 30000 * np.cos(2 * np.pi * frequency * along / 16 + 0.3 * region)
            plane[:, left:left + 24] = wave[:, left:left + 24]
        image[:, :, k] = np.clip(np.rint(plane), 0, 65535)
    return image


def case_zeroprof(rng):
    rows = 2
    height = 8 * (rows + 1)
    image = cosine_image(rng, height)
    counts = frame_counts(rng, height)
    quads = stripe_quads(image, counts, rows)
    events = load_profile(0, 7, [0] * 64)
    events += set_strengths(0, [4000, 4000, 4000, 4000])
    events.append(Event(len(quads), m.STOP))
    note = ("zero profile: plane 0 random, plane 1 cosines along x, plane 2 along y, plane 3 "
            "both, at 1, 2, 3, 5, 7 and 8 cycles a tile; the output equals the input within "
            "the stated error")
    return quads, events, note, (image, rows)


def case_flush(rng):
    rows = 3
    image = natural_image(rng, 8 * (rows + 1))
    counts = frame_counts(rng, 8 * (rows + 1))
    quads = stripe_quads(image, counts, rows)
    events = load_profile(0, 7, plane_profile(50, 2, lowest=1))
    events += set_strengths(0, [700, 700, 700, 700])
    events.append(Event(len(quads), m.STOP))
    note = "3 tile rows and then no more input; both bands must leave"
    return quads, events, note, None


# Offsets from a tile boundary, in quads, at which a LOAD is sent with the
# input flowing; the broadcast reaches the four partitions about 16 cycles
# apart, so some of these split them across the boundary
LOAD_FLOW_OFFSETS = (-64, -48, -40, -32, -16)


def case_floor(rng):
    rows = 3
    image = natural_image(rng, 8 * (rows + 1), noise=1400.0)
    counts = frame_counts(rng, 8 * (rows + 1))
    quads = stripe_quads(image, counts, rows)

    # strong noise profile, so that most gains fall below the floors
    events = load_profile(0, 7, plane_profile(900, 40, lowest=1))
    events += set_floors(0, [4096, 12288, 24576, 32768])
    events += set_strengths(0, [2500, 3000, 2000, 3500])
    events.append(read_check(0, 0, m.ADDR_ID))
    events += [read_check(0, station, m.ADDR_ID) for station in range(1, 5)]

    # floor writes outside load mode are dropped and set the sticky bit
    events.append(Event(300, m.WRITE_FLOW, header(2), m.ADDR_GAIN_FLOOR, 0))
    events.append(Event(700, m.WRITE_FLOW, header(7), m.ADDR_GAIN_FLOOR, 0x000123))
    boundary = 5 * 256
    events += [fetch_check(boundary, station, PLANE_REFUSED | PLANE_LOAD) for station in range(1, 5)]
    events.append(Event(boundary, m.WRITE_PAUSE, header(3), m.ADDR_GAIN_FLOOR, 5))
    events += [fetch_full(boundary, station, FETCH_FLOOR) for station in range(1, 5)]
    events += [fetch_check(boundary, station, PLANE_REFUSED, data=FETCH_CLEAR) for station in range(1, 5)]

    # floor writes of 1 and of a value with bit 6 set are not a FETCH
    boundary = 8 * 256
    events.append(fetch_check(boundary, 1, PLANE_REFUSED | PLANE_LOAD))
    events.append(Event(boundary, m.WRITE_PAUSE, header(1), m.ADDR_GAIN_FLOOR, 1))
    events.append(fetch_full(boundary, 1, FETCH_FLOOR))
    events.append(Event(boundary, m.WRITE_PAUSE, header(1), m.ADDR_LOAD, 1))
    events.append(fetch_full(boundary, 1, FETCH_FLOOR))
    events.append(Event(boundary, m.WRITE_PAUSE, header(1), m.ADDR_GAIN_FLOOR, 1))
    events.append(read_check(boundary, 1, m.ADDR_STATUS))
    events.append(read_check(boundary, 1, m.ADDR_FETCHED))
    events.append(fetch_full(boundary, 1))
    events.append(Event(boundary, m.WRITE_PAUSE, header(1), m.ADDR_GAIN_FLOOR, 0x000647))
    events.append(read_check(boundary, 1, m.ADDR_STATUS))
    events.append(read_check(boundary, 1, m.ADDR_FETCHED))
    events.append(fetch_full(boundary, 1, FETCH_FLOOR))
    events.append(fetch_full(boundary, 1, FETCH_CLEAR))
    events.append(fetch_full(boundary, 1))
    events.append(Event(boundary, m.WRITE_PAUSE, header(1), m.ADDR_GAIN_FLOOR, 2000))
    events.append(Event(boundary, m.WRITE_PAUSE, header(1), m.ADDR_LOAD, 0))

    # floors 1, 32767, a write above 1.0, and 0 for tile row 1
    row = ROW_QUADS
    events += set_floors(row, [1, 32767, 0x008001, 0])

    # broadcast floor change by the hub's procedure: stop the input with a
    # commit, wait for input stopped, then load mode, write and restart
    stop_tile = row + 6 * 256
    events.append(Event(stop_tile - 150, m.WRITE_FLOW, header(0), m.ADDR_CONTROL, 0))
    events.append(Event(stop_tile + 16, m.WRITE_FLOW, header(0), m.ADDR_COMMIT, 0))
    stopped = stop_tile + 256
    events.append(Event(stopped, m.WAIT_STOPPED))
    events.append(Event(stopped, m.WRITE_OPEN, header(7), m.ADDR_LOAD, 1))
    events.append(Event(stopped, m.WRITE_OPEN, header(7), m.ADDR_GAIN_FLOOR, 20000))
    events.append(Event(stopped, m.WRITE_OPEN, header(7), m.ADDR_LOAD, 0))
    events.append(Event(stopped, m.WRITE_OPEN, header(0), m.ADDR_CONTROL, 1))
    events.append(Event(stopped, m.WRITE_OPEN, header(0), m.ADDR_COMMIT, 0))
    events += [fetch_full(row + 10 * 256, station, FETCH_FLOOR) for station in range(1, 5)]

    # writes above 1.0 in all 24 bits for tile row 2
    row = 2 * ROW_QUADS
    events += set_floors(row, [0x010000, 0xFFFFFF, 0x00FFFF, 0x007FFF])

    # LOAD broadcasts with the input flowing, near tile boundaries
    for number, offset in enumerate(LOAD_FLOW_OFFSETS):
        events.append(Event(row + 3 * 256 * (number + 1) + offset, m.LOAD_FLOW, header(7), m.ADDR_LOAD, 1))
    events.append(Event(len(quads), m.STOP))
    note = ("gain floors of their own on the four planes under a strong profile, refused floor writes, "
            "floor writes that must not act as a FETCH, floors 0, 1, 32767, 32768 and writes above "
            f"32768 with read-back, a broadcast floor change by the hub's procedure at quad {stopped}, "
            f"and LOAD broadcasts with the input flowing at offsets {', '.join(map(str, LOAD_FLOW_OFFSETS))} "
            "from tile boundaries in tile row 2")
    return quads, events, note, None


# Ring streams

RING_SETUP = 0
RING_IDLE_RESET = 1
RING_STREAM_RESET = 2
RING_SETTLE = 40
RING_CROSSINGS = range(4, 21)


def ring_packet(station, write, address, data):
    header_byte = header(station, write)
    return [header_byte, address, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF]


def ring_read(station, address, data=0xA5C35A):
    return ring_packet(station, 0, address, data)


def ring_write(station, address, data):
    return ring_packet(station, 1, address, data)


# Packets streamed through the end of a ring reset, none of which may execute.
# Their data bytes are headers and addresses too, so that a station that counts
# from any byte after the reset finds a write, a commit or a fetch.
RING_UNARMED = (
    ring_write(0, m.ADDR_STRENGTH0, 0x001002),
    ring_write(0, m.ADDR_STRENGTH0 + 2, 0x1008F0),
    ring_write(3, m.ADDR_LOAD, 0x000001),
    ring_write(7, 0x70, 0x0A1005),
    ring_read(0, m.ADDR_ID),
    ring_write(0, m.ADDR_COMMIT, 0x000000),
    ring_read(1, m.ADDR_ID, 0x123456),
    ring_write(4, m.ADDR_FETCH, 0x000001),
    ring_write(0, m.ADDR_FETCH, 0x000000),
    ring_write(0, m.ADDR_CONTROL, 0x000000),
    ring_read(0, m.ADDR_STATUS, 0x5AA53C),
    ring_write(7, m.ADDR_LOAD, 0x000001),
    ring_read(4, m.ADDR_ID, 0x776655),
)

# Packets to a station that does not exist, which every station passes unchanged
RING_FILLER = ring_write(5, m.ADDR_STRENGTH0, 0x5A5A5A)


def ring_armed_block(strengths):
    """Reads of every register the stream could touch, then writes and their read-back."""
    packets = [ring_read(0, m.ADDR_ID)]
    packets += [ring_read(0, m.ADDR_STRENGTH0 + k) for k in range(4)]
    packets += [ring_read(0, address) for address in (m.ADDR_CONTROL, m.ADDR_STATUS, m.ADDR_FETCHED)]
    for station in range(1, 5):
        packets += [ring_read(station, address) for address in (m.ADDR_ID, m.ADDR_STATUS, m.ADDR_FETCHED)]
    packets += [ring_write(0, m.ADDR_STRENGTH0 + k, 0xC30000 | value) for k, value in enumerate(strengths)]
    packets.append(ring_write(0, m.ADDR_CONTROL, 0x000000))
    packets += [ring_read(0, m.ADDR_STRENGTH0 + k) for k in range(4)]
    packets.append(ring_read(0, m.ADDR_CONTROL))
    return packets


class RingStream:
    def __init__(self):
        self.entries = []
        self.steps = []
        self.headers = set()
        self.silent = set()
        self.pulses = []
        self.step = 0
        self.kind = RING_SETUP
        self.detail = 0

    def begin(self, kind, position=0, length=0):
        self.step += 1
        self.kind = kind
        self.detail = (position << 4) | length

    def idle(self, cycles):
        for _ in range(cycles):
            self.entries.append((0, 0))
            self.steps.append((self.step, self.kind, self.detail))

    def send(self, packets, silent=False):
        for packet in packets:
            self.headers.add(len(self.entries))
            if silent:
                self.silent.update(range(len(self.entries), len(self.entries) + len(packet)))
            for byte in packet:
                self.entries.append((1, byte))
                self.steps.append((self.step, self.kind, self.detail))

    def fetch_checks(self):
        """FETCH at the top and at every partition, then STATUS and FETCHED of each."""
        self.idle(2)
        self.send([ring_write(0, m.ADDR_FETCH, 0x000000)])
        self.idle(RING_SETTLE)
        self.send([ring_read(0, m.ADDR_STATUS), ring_read(0, m.ADDR_FETCHED)])
        self.idle(2)
        self.send([ring_write(7, m.ADDR_FETCH, 0x000001)])
        self.idle(RING_SETTLE)
        self.send([ring_read(station, address) for station in range(1, 5)
                   for address in (m.ADDR_STATUS, m.ADDR_FETCHED)])
        self.idle(12)


def ring_stream_case():
    stream = RingStream()

    # stop the input with a commit, so that a stray commit shows in the top's status
    stream.idle(8)
    stream.send([ring_write(0, m.ADDR_CONTROL, 0x000000)])
    stream.idle(2)
    stream.send([ring_write(0, m.ADDR_COMMIT, 0x000000)])
    stream.idle(RING_SETTLE)
    stream.fetch_checks()

    # the ring idle through a reset, and a packet on the third edge after it
    stream.begin(RING_IDLE_RESET, 0, 3)
    stream.idle(10)
    fall = len(stream.entries)
    stream.idle(3)
    rise = len(stream.entries)
    stream.pulses.append((fall, rise))
    stream.idle(2)
    stream.send(ring_armed_block([0x0101, 0x0202, 0x0303, 0x0404]))
    stream.fetch_checks()

    # back-to-back packets through the end of a reset, which ends before byte 0 to 4
    for position, length in ((3, 1), (0, 2), (1, 3), (2, 4), (4, 5)):
        stream.begin(RING_STREAM_RESET, position, length)
        stream.idle(8)
        # Start the stream at least 12 cycles before the reset, with packets
        # to a missing station, so that RING_UNARMED begins where the reset ends.
        fillers = (12 + length - position + m.PACKET_BYTES - 1) // m.PACKET_BYTES
        start = len(stream.entries) + m.PACKET_BYTES * fillers
        rise = start + position - 2
        stream.pulses.append((rise - length, rise))
        stream.send([RING_FILLER] * fillers, silent=True)
        stream.send(RING_UNARMED, silent=True)
        stream.idle(1)
        base = 0x1000 * (position + 1)
        stream.send(ring_armed_block([base + 0x11, base + 0x22, base + 0x33, base + 0x44]))
        stream.fetch_checks()
    return stream


def ring_misframed(stream, out, crossing, revision):
    """Writes that a station counting from the first byte after each reset executes."""
    found = {}
    misframed, stations, _ = m.run_ring(stream.entries, stream.pulses, "restart", crossing, revision=revision)
    for station, number in zip(stations, m.RING_ORDER):
        for entry, header_byte, address, data in station.executed:
            _, kind, detail = stream.steps[entry]
            stray = entry in stream.silent or entry not in stream.headers
            if kind == RING_STREAM_RESET and stray:
                found.setdefault(detail >> 4, []).append((entry, number, header_byte, address, data))
    differs = {}
    for cycle, (expected, got) in enumerate(zip(out, misframed)):
        _, kind, detail = stream.steps[cycle]
        if expected != got and kind == RING_STREAM_RESET:
            differs.setdefault(detail >> 4, 0)
            differs[detail >> 4] += 1
    return found, differs


def generate_ring(name, folder, revision):
    stream = ring_stream_case()
    entries = stream.entries
    print(f"{name}: {len(entries)} ring cycles, {len(stream.pulses)} ring resets, modelling", flush=True)
    out, stations, _ = m.run_ring(entries, stream.pulses, revision=revision)
    for station in stations:
        for entry, *_ in station.executed:
            if entry in stream.silent or entry not in stream.headers:
                raise SystemExit(f"{name}: the packet at ring cycle {entry} must not execute")

    # the outcome must not depend on how long a crossing takes
    for crossing in RING_CROSSINGS:
        if m.run_ring(entries, stream.pulses, crossing=crossing, revision=revision)[0] != out:
            raise SystemExit(f"{name}: ring_out depends on the crossing time ({crossing} cycles)")

    # a station that counts from the reset's end must be caught at every byte position
    found, differs = ring_misframed(stream, out, m.CROSSING_CYCLES, revision)
    misframing = []
    for position in range(m.PACKET_BYTES):
        writes = found.get(position, [])
        if not writes or not differs.get(position):
            raise SystemExit(f"{name}: a count from the reset's end at byte {position} goes unseen")
        names = ", ".join(f"station {number} at {address:02x}" for _, number, _, address, _ in writes[:4])
        misframing.append(f"reset ending before byte {position}: stray writes {len(writes)} "
                          f"({names}{', ...' if len(writes) > 4 else ''}), "
                          f"{differs[position]} ring_out cycles differ")
        print(f"{name}: {misframing[-1]}", flush=True)

    lines = []
    for cycle, (valid, byte) in enumerate(entries):
        step, kind, detail = stream.steps[cycle]
        level = 0 if any(fall <= cycle < rise for fall, rise in stream.pulses) else 1
        expected = out[cycle]
        first = cycle in stream.headers
        word = (step << 36) | (kind << 32) | (detail << 24) | (first << 23) | (level << 22) | (valid << 21)
        word |= (expected is not None) << 20 | (byte << 8) | (expected or 0)
        lines.append(f"{word:010x}")

    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "ring.hex"), lines)
    write_lines(os.path.join(folder, "len.hex"), [f"{len(lines):08x}"])
    release = f" --revision {revision}" if revision else ""
    summary = [f"Generated by model/gen_cases.py{release}; do not edit.",
               f"{name}: a ring reset with the ring idle and a packet on the third edge after it, "
               f"then ring resets that end while packets stream back to back, before byte 0 to 4 "
               f"of a packet; after one idle cycle the next packets must execute.",
               f"{len(lines)} ring cycles, {len(stream.pulses)} ring resets.",
               "A station that counted from the end of the reset would be seen:"]
    summary += [f"- {line}" for line in misframing]
    write_lines(os.path.join(folder, "README"), summary)
    print(f"{name}: {len(lines)} ring cycles written to {folder}", flush=True)


BUILDERS = {
    "workload": case_workload,
    "stalls": case_stalls,
    "reset_main": case_reset_main,
    "reset_ring": case_reset_ring,
    "profile": case_profile,
    "commit": case_commit,
    "markers": case_markers,
    "fullscale": case_fullscale,
    "zeroprof": case_zeroprof,
    "flush": case_flush,
    "floor": case_floor,
}


# Writing

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def compare_with_input(name, out, image, rows):
    expected = expected_positions(rows)
    if len(out) != len(expected):
        raise SystemExit(f"{name}: {len(out)} outputs, expected {len(expected)}")
    difference = np.array([[((word >> (16 * k)) & 0xFFFF) - image[row, col, k] for k in range(4)]
                           for word, (row, col) in zip(out, expected)])
    largest = int(np.max(np.abs(difference)))
    rms = float(np.sqrt(np.mean(difference.astype(float) ** 2)))
    return largest, rms


def generate(name, width, folder, seed, revision):
    if name == "ringmid":
        generate_ring(name, folder, revision)
        return
    rng = np.random.default_rng(seed + CASES.index(name))
    quads, events, note, reference = BUILDERS[name](rng)
    print(f"{name}: {len(quads)} quads, {len(events)} events, modelling", flush=True)
    out, out_pre, fetched = m.run_case(quads, events, width, revision)

    # fill in the expected FETCHED and register values
    for number, value in fetched.items():
        events[number].value = value & events[number].mask

    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "in.hex"), [f"{quad:018x}" for quad in quads])
    write_lines(os.path.join(folder, "out.hex"), [f"{word:016x}" for word in out])
    write_lines(os.path.join(folder, "cfg.hex"), [f"{event.encode():020x}" for event in events])
    lengths = [len(quads), len(out), len(events), 0 if out_pre is None else len(out_pre)]
    if out_pre is not None:
        write_lines(os.path.join(folder, "out_pre.hex"), [f"{word:016x}" for word in out_pre])
    elif os.path.exists(os.path.join(folder, "out_pre.hex")):
        os.remove(os.path.join(folder, "out_pre.hex"))
    write_lines(os.path.join(folder, "len.hex"), [f"{n:08x}" for n in lengths])

    release = f" --revision {revision}" if revision else ""
    summary = [f"Generated by model/gen_cases.py --width {width} --seed {seed}{release}; do not edit.",
               f"{name}: {note}.",
               f"{len(quads)} input quads, {len(out)} output quads, {len(events)} events"
               + (f", {len(out_pre)} output quads without the reset." if out_pre is not None else ".")]
    if reference is not None:
        image, rows = reference
        largest, rms = compare_with_input(name, out, image, rows)
        print(f"{name}: output against input, largest {largest}, rms {rms:.2f}", flush=True)
        summary.append(f"Output against input: largest difference {largest}, rms {rms:.2f}.")
        if name == "zeroprof" and largest > ZERO_PROFILE_BOUND[width]:
            raise SystemExit(f"zeroprof: difference {largest} above the bound {ZERO_PROFILE_BOUND[width]}")
    write_lines(os.path.join(folder, "README"), summary)
    print(f"{name}: {len(out)} outputs written to {folder}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--width", type=int, default=15)
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--revision", type=int, default=0, choices=sorted(RELEASE_CASES),
                        help="ID revision: 0 for release 1.0, 1 for release 1.1 with the gain floor, "
                             "2 for release 1.5 with broadcast writes refused unless the input is stopped")
    parser.add_argument("--out", help="case folder, by default the release's own")
    args = parser.parse_args()
    cases = args.cases or list(RELEASE_CASES[args.revision])
    if args.out is None and args.revision not in RELEASE_FOLDERS:
        parser.error(f"revision {args.revision} has no committed case folder; give --out")
    out = args.out or RELEASE_FOLDERS[args.revision]
    for name in cases:
        if name not in RELEASE_CASES[args.revision]:
            print(f"no case {name} at revision {args.revision}", file=sys.stderr)
            return 1
        generate(name, args.width, os.path.join(out, name), args.seed, args.revision)
    return 0


if __name__ == "__main__":
    sys.exit(main())
