#!/usr/bin/env python3
"""Vectors for the top's framing bench, from the reference model's framing."""

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import sdn_model as model  # noqa: E402

QUADS_PER_TILE = 256
TILES_PER_ROW = 17

KIND_COMMIT = 0
KIND_FETCH = 1
KIND_STOP = 2
KIND_COMMIT_FLOW = 3
KIND_FETCH_NOW = 4


class FramingOnly(model.SdnBlock):
    """The model's top, with the partitions' filter left out."""

    def __init__(self):
        super().__init__()
        self.tiles = []

    def finish_tile(self):
        count_sum = sum(model.quad_count(quad) for quad in self.tile_quads)
        scales = [model.top_scale(self.captured[k], count_sum) for k in range(4)]
        self.tiles.append((self.tile_column, list(self.tile_quads), scales))
        self.quad_in_tile = 0
        self.tile_column += 1
        if self.tile_column == TILES_PER_ROW:
            self.tile_column = 0
            self.tile_row += 1


class Stream:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.quads = []
        self.events = []
        self.serial = 1

    def quad(self, tile_start=0, stripe_start=0, count=None):
        if count is None:
            count = self.random.randrange(16)
        samples = [(self.serial * 4 + lane) & 0xFFFF or 1 for lane in range(4)]
        self.serial += 1
        self.quads.append(model.make_quad(samples, count, tile_start, stripe_start))

    def junk(self, number):
        for _ in range(number):
            marks = self.random.choice([(0, 0), (1, 0), (0, 1)])
            self.quad(*marks)

    def tiles(self, number, new_stripe=False, count=None):
        for tile in range(number):
            for index in range(QUADS_PER_TILE):
                self.quad(int(index == 0), int(new_stripe and tile == 0 and index == 0), count)

    def commit(self, strengths, enable=1):
        data = enable << 64
        for lane, strength in enumerate(strengths):
            data |= strength << (16 * lane)
        self.events.append((len(self.quads), KIND_COMMIT, 0, data, (strengths, enable)))

    def commit_flow(self, strengths):
        data = 1 << 64
        for lane, strength in enumerate(strengths):
            data |= strength << (16 * lane)
        self.events.append((len(self.quads), KIND_COMMIT_FLOW, 0, data, (strengths, 1)))

    def fetch(self, clear, wait=True):
        self.events.append((len(self.quads), KIND_FETCH if wait else KIND_FETCH_NOW, 0, clear, None))

    def stop(self):
        self.events.append((len(self.quads), KIND_STOP, 0, 0, None))


def build(seed):
    stream = Stream(seed)
    strength = [stream.random.randrange(65536) for _ in range(4)]
    stream.commit(strength)

    # search after reset, then two clean tile rows with a commit at a tile boundary
    stream.junk(10)
    stream.tiles(9, new_stripe=True)
    stream.commit([65535, 0, 1, 40000])
    stream.tiles(3, count=0)
    stream.tiles(2, count=15)
    stream.tiles(TILES_PER_ROW * 2 - 15)
    for index in range(100):
        stream.quad(int(index == 0))
    stream.commit_flow([1234, 5678, 9012, 3456])
    for index in range(100, QUADS_PER_TILE):
        stream.quad(0)
    stream.fetch(clear=0)

    # stop at a tile boundary, then go on
    stream.commit([300, 3000, 30000, 65535], enable=0)
    stream.stop()
    stream.commit([300, 3000, 30000, 65535], enable=1)

    # tile start one quad early
    stream.tiles(5)
    for index in range(QUADS_PER_TILE - 1):
        stream.quad(int(index == 0))
    stream.quad(1)
    stream.fetch(clear=0, wait=False)
    stream.junk(20)
    stream.fetch(clear=1)
    stream.fetch(clear=0)

    # tile start one quad late
    stream.tiles(TILES_PER_ROW, new_stripe=True)
    stream.tiles(3)
    stream.quad(0)
    stream.quad(1)
    stream.junk(30)

    # stripe start in the middle of a row, which begins the new stripe
    stream.tiles(8, new_stripe=True)
    stream.tiles(TILES_PER_ROW + 4, new_stripe=True)
    stream.fetch(clear=1)

    # stripe start one quad early at the end of a row
    stream.tiles(TILES_PER_ROW - 4)
    for index in range(QUADS_PER_TILE - 1):
        stream.quad(int(index == 0))
    stream.tiles(TILES_PER_ROW, new_stripe=True)

    # missing tile start at a row start
    stream.quad(0)
    stream.junk(5)
    stream.tiles(6, new_stripe=True)
    stream.fetch(clear=0)
    return stream


def expected(stream):
    block = FramingOnly()
    fetches = {}
    position = 0
    events = sorted(stream.events, key=lambda event: event[0])
    for index in range(len(stream.quads) + 1):
        while position < len(events) and events[position][0] == index:
            event = events[position]
            if event[1] == KIND_COMMIT_FLOW:
                block.pending = (list(event[4][0]), event[4][1])
            elif event[1] == KIND_COMMIT:
                block.pending = (list(event[4][0]), event[4][1])
                if not block.inside_tile():
                    block.activate_pending()
                else:
                    raise model.ModelError("commit inside a tile")
            elif event[1] in (KIND_FETCH, KIND_FETCH_NOW):
                fetches[position] = block.top_status()
                if event[3] & 1:
                    block.marker_error = False
            position += 1
        if index < len(stream.quads):
            block.accept(stream.quads[index])

    forwarded = []
    scales = []
    tiles = list(block.tiles)
    if block.quad_in_tile != 0 and not block.searching:
        tiles.append((block.tile_column, list(block.tile_quads), None))
    for column, quads, tile_scales in tiles:
        for index, quad in enumerate(quads):
            tile_start = int(index == 0)
            stripe_start = int(index == 0 and column == 0 and model.quad_stripe_start(quad))
            forwarded.append((quad & ((1 << 68) - 1)) | tile_start << 68 | stripe_start << 69)
        if tile_scales is not None:
            scales.append(sum(scale << (16 * k) for k, scale in enumerate(tile_scales)))
    events_out = []
    for number, event in enumerate(events):
        expect = fetches.get(number, 0)
        events_out.append(event[0] << 80 | event[1] << 76 | expect << 72 | event[3])
    return forwarded, scales, events_out


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "rtl_top", "unit")
    os.makedirs(folder, exist_ok=True)
    stream = build(seed=7)
    forwarded, scales, events = expected(stream)
    files = {
        "frame_in.hex": ["%018x" % quad for quad in stream.quads],
        "frame_fwd.hex": ["%018x" % quad for quad in forwarded],
        "frame_scale.hex": ["%016x" % scale for scale in scales],
        "frame_events.hex": ["%028x" % event for event in events],
        "frame_len.hex": ["%08x" % len(stream.quads), "%08x" % len(forwarded),
                          "%08x" % len(scales), "%08x" % len(events)],
    }
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"top_frame_vectors: {len(stream.quads)} quads in, {len(forwarded)} forwarded, "
          f"{len(scales)} tiles, {len(events)} events, written to {folder}")


if __name__ == "__main__":
    main()
