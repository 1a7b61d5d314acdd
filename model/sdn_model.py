"""Orthosie-SDN reference model."""

import math

W_DEFAULT = 17
TILE = 16
HOP = 8
TILES_PER_ROW = 17
QUADS_PER_TILE = 256
STRIPE_COLUMNS = 128


# Window tables

W1_HALF = (6424, 19024, 30893, 41576, 50660, 57798, 62714, 65220)


def make_w1():
    table = [round(65536 * math.sin(math.pi * (n + 0.5) / 16)) for n in range(16)]
    assert table[:8] == list(W1_HALF)
    assert all(table[15 - n] == table[n] for n in range(8))
    return table


w1 = make_w1()
c2 = [[(w1[x] * w1[y] + 32768) >> 16 for x in range(16)] for y in range(16)]
lim = [[(65535 * c2[y][x] * c2[y][x]) >> 32 for x in range(16)] for y in range(16)]


# Fixed-point arithmetic

def sat(value, width):
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    return min(max(value, bottom), top)


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def bitrev4(n):
    return int(f"{n:04b}"[::-1], 2)


# Count of halvings that left the W-bit range (never seen on block data)
halving_overflows = 0


def halve(value, width):
    global halving_overflows
    result = (value + 1) >> 1
    if result != sat(result, width):
        halving_overflows += 1
        result = sat(result, width)
    return result


# Twiddles

def twiddle_c(e):
    return round(16384 * math.cos(2 * math.pi * e / 16))


def twiddle_s(e):
    return round(-16384 * math.sin(2 * math.pi * e / 16))


TWIDDLE_C = [twiddle_c(e) for e in range(10)]
TWIDDLE_S = [twiddle_s(e) for e in range(10)]


def twiddle_exponent(p):
    i1 = (p >> 3) & 1
    i2 = (p >> 2) & 1
    m = p & 3
    return m * (i1 + 2 * i2)


def tw(re, im, e, width):
    c = TWIDDLE_C[e]
    s = TWIDDLE_S[e]
    new_re = sat((re * c - im * s + 8192) >> 14, width)
    new_im = sat((re * s + im * c + 8192) >> 14, width)
    return new_re, new_im


def twc(re, im, e, width):
    c = TWIDDLE_C[e]
    s = TWIDDLE_S[e]
    new_re = sat((re * c + im * s + 8192) >> 14, width)
    new_im = sat((im * c - re * s + 8192) >> 14, width)
    return new_re, new_im


# Forward FFT, decimation in frequency

def _fwd_butterfly(re, im, a, b, width):
    sum_re = halve(re[a] + re[b], width)
    sum_im = halve(im[a] + im[b], width)
    diff_re = halve(re[a] - re[b], width)
    diff_im = halve(im[a] - im[b], width)
    re[a], im[a], re[b], im[b] = sum_re, sum_im, diff_re, diff_im


def _minus_j(re, im, n, width):
    re[n], im[n] = im[n], sat(-re[n], width)


def _plus_j(re, im, n, width):
    re[n], im[n] = sat(-im[n], width), re[n]


def fft_fwd16(frame_re, frame_im, W=W_DEFAULT):
    re = list(frame_re)
    im = list(frame_im)

    # stage 1, distance 8
    for n in range(8):
        _fwd_butterfly(re, im, n, n + 8, W)
    for n in range(12, 16):
        _minus_j(re, im, n, W)

    # stage 2, distance 4
    for h0 in (0, 8):
        for m in range(4):
            _fwd_butterfly(re, im, h0 + m, h0 + m + 4, W)

    # twiddles
    for p in range(16):
        re[p], im[p] = tw(re[p], im[p], twiddle_exponent(p), W)

    # stage 3, distance 2
    for g in range(4):
        for m in range(2):
            _fwd_butterfly(re, im, 4 * g + m, 4 * g + m + 2, W)
        _minus_j(re, im, 4 * g + 3, W)

    # stage 4, distance 1
    for q in range(8):
        _fwd_butterfly(re, im, 2 * q, 2 * q + 1, W)

    return re, im


# Inverse FFT, decimation in time

def _inv_butterfly(re, im, a, b, width):
    sum_re = sat(re[a] + re[b], width)
    sum_im = sat(im[a] + im[b], width)
    diff_re = sat(re[a] - re[b], width)
    diff_im = sat(im[a] - im[b], width)
    re[a], im[a], re[b], im[b] = sum_re, sum_im, diff_re, diff_im


def fft_inv16(frame_re, frame_im, W=W_DEFAULT):
    re = list(frame_re)
    im = list(frame_im)

    # stage 4', distance 1
    for q in range(8):
        _inv_butterfly(re, im, 2 * q, 2 * q + 1, W)

    # stage 3', distance 2
    for g in range(4):
        _plus_j(re, im, 4 * g + 3, W)
        for m in range(2):
            _inv_butterfly(re, im, 4 * g + m, 4 * g + m + 2, W)

    # conjugate twiddles
    for p in range(16):
        re[p], im[p] = twc(re[p], im[p], twiddle_exponent(p), W)

    # stage 2', distance 4
    for h0 in (0, 8):
        for m in range(4):
            _inv_butterfly(re, im, h0 + m, h0 + m + 4, W)

    # stage 1', distance 8
    for n in range(12, 16):
        _plus_j(re, im, n, W)
    for n in range(8):
        _inv_butterfly(re, im, n, n + 8, W)

    return re, im


# Windows

def analysis_window(s, y, x, W=W_DEFAULT):
    return (s * c2[y][x] + (1 << (32 - W))) >> (33 - W)


def synthesis_window(r, y, x, W=W_DEFAULT):
    o = (r * c2[y][x]) >> (W - 1)
    return min(max(o, 0), lim[y][x])


# Wiener gain

def fold(k):
    return min(k, 16 - k)


def radial_index(kx, ky):
    return math.isqrt(121 * (fold(kx) ** 2 + fold(ky) ** 2)) >> 1


RADIAL = [[radial_index(kx, ky) for kx in range(16)] for ky in range(16)]

GAIN_TABLE = [(1 << 31) // (32768 + 512 * i + 256) for i in range(64)]

PROFILE_SLOTS = (0, 1, 2, 4, 5, 8, 9, 10, 11)


def gain_value(re, im, profile_value, scale, W=W_DEFAULT, floor=0):
    power = re * re + im * im
    noise = (profile_value * scale) >> (38 - 2 * W)
    total = power + noise
    if total == 0:
        return max(32768, floor)

    # normalize to 16 bits
    exponent = total.bit_length() - 1
    if exponent >= 15:
        total_n = total >> (exponent - 15)
        power_n = power >> (exponent - 15)
    else:
        total_n = total << (15 - exponent)
        power_n = power << (15 - exponent)

    # reciprocal by table and one Newton step
    seed = GAIN_TABLE[(total_n >> 9) & 63]
    error = (1 << 31) - total_n * seed
    reciprocal = min(seed + ((seed * error + (1 << 30)) >> 31), 65535)

    return max(min((power_n * reciprocal) >> 16, 32768), floor)


def gain_bin(re, im, profile_value, scale, W=W_DEFAULT, floor=0):
    gain = gain_value(re, im, profile_value, scale, W, floor)
    return (re * gain + 16384) >> 15, (im * gain + 16384) >> 15


# Top noise scale

R_TABLE = [0, 65535] + [65536 // i for i in range(2, 256)]


def top_scale(strength, count_sum):
    i = count_sum >> 4
    if i == 0:
        return 65535
    return min(65535, (strength * R_TABLE[i]) >> 12)


# Tile filter

def filter_tile(samples, profile, scale, W=W_DEFAULT, floor=0):
    """Filter one 16x16 tile (samples[y][x]); returns o[y][x] after window and clamp."""

    # analysis window and row FFTs
    rows_re = []
    rows_im = []
    for y in range(16):
        frame = [analysis_window(samples[y][x], y, x, W) for x in range(16)]
        row_re, row_im = fft_fwd16(frame, [0] * 16, W)
        rows_re.append(row_re)
        rows_im.append(row_im)

    # column FFTs and gain, column position p, slot q
    cols_re = []
    cols_im = []
    for p in range(16):
        col_re, col_im = fft_fwd16([rows_re[y][p] for y in range(16)],
                                   [rows_im[y][p] for y in range(16)], W)
        kx = bitrev4(p)
        for q in range(16):
            profile_value = profile[RADIAL[bitrev4(q)][kx]]
            col_re[q], col_im[q] = gain_bin(col_re[q], col_im[q], profile_value, scale, W, floor)

        # inverse column FFT, y out in natural order
        col_re, col_im = fft_inv16(col_re, col_im, W)
        cols_re.append(col_re)
        cols_im.append(col_im)

    # inverse row FFTs and synthesis window
    out = []
    for y in range(16):
        row_re, _ = fft_inv16([cols_re[p][y] for p in range(16)],
                              [cols_im[p][y] for p in range(16)], W)
        out.append([synthesis_window(row_re[x], y, x, W) for x in range(16)])
    return out


# Input quad fields

def quad_sample(quad, lane):
    return (quad >> (16 * lane)) & 0xFFFF


def quad_count(quad):
    return (quad >> 64) & 0xF


def quad_tile_start(quad):
    return (quad >> 68) & 1


def quad_stripe_start(quad):
    return (quad >> 69) & 1


def make_quad(samples, count=0, tile_start=0, stripe_start=0):
    quad = 0
    for lane in range(4):
        quad |= (samples[lane] & 0xFFFF) << (16 * lane)
    return quad | (count & 0xF) << 64 | tile_start << 68 | stripe_start << 69


# Configuration events

WRITE_PAUSE = 0
WRITE_FLOW = 1
RESET_MAIN = 2
RESET_RING = 3
FETCH_CHECK = 4
STOP = 5
WAIT_STOPPED = 6
WRITE_OPEN = 7
LOAD_FLOW = 8
FETCH_FULL = 9
READ_CHECK = 10

TOP_STATION = 0
BROADCAST_STATION = 7

ADDR_ID = 0x00
ADDR_STRENGTH0 = 0x01
ADDR_CONTROL = 0x05
ADDR_LOAD = 0x03
ADDR_GAIN_FLOOR = 0x04
ADDR_COMMIT = 0x08
ADDR_STATUS = 0x09
ADDR_FETCH = 0x0A
ADDR_FETCHED = 0x0B
ADDR_PROFILE = 0x40

# A commit sent during streaming must be pending well before the tile ends
FLOW_COMMIT_LAST_QUAD = 128

# Gain floor limit, 1.0 in the gain's scale
FLOOR_MAX = 32768

# Identification, with the revision in bits [7:4]
TOP_ID = 0x5D4E00
PLANE_ID = 0x5D5000


# Release 1.5 (revision 2) takes a broadcast write only while CONTROL reads 0
# and FETCHED [1] (input stopped) is 1, and a COMMIT or FETCH at the top
# clears FETCHED [1] as it is taken
BROADCAST_GATE_REVISION = 2
TOP_STOPPED_BIT = 0x02


def top_id(revision):
    return TOP_ID | revision << 4


def plane_id(part_id, revision):
    return (PLANE_ID | revision << 4) + part_id


# A LOAD sent with the input flowing keeps the ring busy until the stream has
# run on for up to two tiles, so the next event must come this many quads later
LOAD_FLOW_QUADS = 768


class Event:
    def __init__(self, index, kind, header=0, address=0, data=0, mask=0, value=0):
        self.index = index
        self.kind = kind
        self.header = header
        self.address = address
        self.data = data
        self.mask = mask
        self.value = value

    @property
    def station(self):
        return self.header >> 5

    @property
    def is_write(self):
        return (self.header >> 4) & 1

    def encode(self):
        if self.kind == FETCH_CHECK:
            low = (self.mask << 32) | (self.header << 24) | ((self.data & 0xFFFF) << 8) | (self.value & 0xFF)
        elif self.kind == FETCH_FULL:
            low = (self.header << 32) | ((self.data & 0xFF) << 24) | (self.value & 0xFFFFFF)
        elif self.kind == READ_CHECK:
            low = (self.header << 32) | (self.address << 24) | (self.value & 0xFFFFFF)
        else:
            low = (self.header << 32) | (self.address << 24) | (self.data & 0xFFFFFF)
        return (self.index << 48) | (self.kind << 44) | low

    @classmethod
    def decode(cls, word):
        index = word >> 48
        kind = (word >> 44) & 0xF
        if kind == FETCH_CHECK:
            return cls(index, kind, header=(word >> 24) & 0xFF, address=ADDR_FETCH,
                       data=(word >> 8) & 0xFFFF, mask=(word >> 32) & 0xFF, value=word & 0xFF)
        if kind == FETCH_FULL:
            return cls(index, kind, header=(word >> 32) & 0xFF, address=ADDR_FETCH,
                       data=(word >> 24) & 0xFF, mask=0xFFFFFF, value=word & 0xFFFFFF)
        if kind == READ_CHECK:
            return cls(index, kind, header=(word >> 32) & 0xFF, address=(word >> 24) & 0xFF,
                       mask=0xFFFFFF, value=word & 0xFFFFFF)
        return cls(index, kind, header=(word >> 32) & 0xFF, address=(word >> 24) & 0xFF,
                   data=word & 0xFFFFFF)


def header(station, write=1):
    return (station << 5) | (write << 4)


class ModelError(Exception):
    pass


# Partition: profile, load mode and overlap-add of one plane

class Plane:
    def __init__(self, part_id, width, revision=0):
        self.part_id = part_id
        self.width = width
        self.revision = revision
        self.profile = [None] * 64
        self.fetched = 0
        self.fresh = False
        self.reset_main()

    def reset_main(self):
        self.load_active = False
        self.refused = False
        self.floor = 0
        self.blocks = {}

    def reset_ring(self):
        self.fetched = 0
        self.fresh = False

    def status(self):
        return int(self.load_active) | int(self.refused) << 2

    def write(self, address, data, kind):
        held = kind in (WRITE_PAUSE, WRITE_OPEN)
        if address == ADDR_LOAD:
            if not held:
                raise ModelError("a LOAD write must hold the input")
            self.load_active = bool(data & 1)

            # the bench polls the status with FETCH until load mode is active
            if self.load_active:
                self.fetched = self.status()
                self.fresh = False
        elif ADDR_PROFILE <= address < ADDR_PROFILE + 64:
            if self.load_active:
                self.profile[address - ADDR_PROFILE] = data & 0x1FFFFF
            else:
                self.refused = True
        elif address == ADDR_GAIN_FLOOR and self.revision >= 1:
            # the whole 24-bit value is limited, not its low 16 bits
            if self.load_active:
                self.floor = min(data & 0xFFFFFF, FLOOR_MAX)
            else:
                self.refused = True
        elif address == ADDR_FETCH:
            if not held:
                raise ModelError("a FETCH must hold the input")
            if data & 0x40:
                entry = self.profile[data & 63]
                self.fetched = 0 if entry is None else entry
            else:
                if data & 0x80 and self.revision >= 1:
                    self.fetched = self.floor
                else:
                    self.fetched = self.status()
                if data & 1:
                    self.refused = False
            self.fresh = True

    def read(self, address):
        if address == ADDR_ID:
            return plane_id(self.part_id, self.revision)
        if address == ADDR_STATUS:
            return int(self.fresh) << 1
        if address == ADDR_FETCHED:
            if self.fetched is None:
                raise ModelError(f"plane {self.part_id} FETCHED read after a status that depends on timing")
            self.fresh = False
            return self.fetched
        return 0

    def new_stripe(self):
        self.blocks = {}

    def tile(self, band_row, column, samples, scale):
        if self.load_active:
            raise ModelError(f"plane {self.part_id} takes a tile in load mode")
        if None in self.profile:
            raise ModelError(f"plane {self.part_id} profile never loaded")
        out = filter_tile(samples, self.profile, scale, self.width, self.floor)
        finished = []

        # quadrants: (rows, columns, block band, block column)
        quadrants = (
            (8, 8, band_row, column),
            (8, 0, band_row, column - 1),
            (0, 8, band_row - 1, column),
            (0, 0, band_row - 1, column - 1),
        )
        for top, left, band, block_column in quadrants:
            if band < 0 or block_column < 0 or block_column > 15:
                continue
            values = [out[top + row][left + col] for row in range(8) for col in range(8)]
            key = (band, block_column)
            if top == 8 and left == 8:
                self.blocks[key] = [values, 1]
                continue
            block = self.blocks[key]
            block[0] = [min(a + b, 65535) for a, b in zip(block[0], values)]
            block[1] += 1
            if block[1] == 4:
                finished.append((key, block[0]))
                del self.blocks[key]
        return finished


# Whole block, untimed

class SdnBlock:
    def __init__(self, width=W_DEFAULT, revision=0):
        self.width = width
        self.revision = revision
        self.planes = [Plane(k, width, revision) for k in range(4)]
        self.output = []
        self.fetch_results = []
        self.tile_log = []
        self.ring_strength = [0] * 4
        self.ring_control = 1
        self.held = None
        self.top_fetched = 0
        self.top_fresh = False
        self.hub_saved_control = None
        self.refused_broadcasts = 0
        self.reset_main()

    # Resets

    def reset_main(self):
        self.active_strength = [0] * 4
        self.active_enable = 1
        self.pending = None
        self.marker_error = False
        self.searching = True
        self.tile_column = 0
        self.tile_row = 0
        self.quad_in_tile = 0
        self.tile_quads = []
        self.captured = None
        self.commit_quad = None
        # the hub must fetch the top's status again before it trusts FETCHED [1]
        self.hub_fetched = False
        for plane in self.planes:
            plane.reset_main()

    def reset_ring(self):
        self.ring_strength = [0] * 4
        self.ring_control = 1
        self.held = None
        self.top_fetched = 0
        self.top_fresh = False
        self.hub_fetched = False
        for plane in self.planes:
            plane.reset_ring()

    # Top state

    def inside_tile(self):
        return not self.searching and self.quad_in_tile != 0

    def input_stopped(self):
        return self.active_enable == 0 and not self.inside_tile()

    def top_status(self):
        return (int(self.marker_error) | int(self.input_stopped()) << 1 | self.active_enable << 2
                | int(self.searching) << 3)

    def gated(self):
        return self.revision >= BROADCAST_GATE_REVISION

    def broadcasts_open(self):
        return self.ring_control == 0 and bool(self.top_fetched & TOP_STOPPED_BIT)

    def hub_open(self):
        """Steps 1 and 2 of the procedure ahead of a held broadcast, as the bench does."""
        if self.broadcasts_open() and self.hub_fetched:
            return
        if self.inside_tile():
            raise ModelError("a held broadcast inside a tile never sees the input stopped")
        if self.hub_saved_control is None:
            self.hub_saved_control = self.ring_control
        self.ring_control = 0
        self.write_top(Event(0, WRITE_PAUSE, header(TOP_STATION), ADDR_COMMIT))
        self.wait_stopped()

    def hub_close(self):
        """CONTROL back to its value, with a commit, before the input is offered again."""
        if self.hub_saved_control is None:
            return
        self.ring_control = self.hub_saved_control
        self.hub_saved_control = None
        self.write_top(Event(0, WRITE_PAUSE, header(TOP_STATION), ADDR_COMMIT))

    def activate_pending(self):
        if self.pending is not None:
            self.active_strength, self.active_enable = self.pending
            self.pending = None

    # Ring writes

    def write_top(self, event):
        address = event.address
        data = event.data
        if ADDR_STRENGTH0 <= address < ADDR_STRENGTH0 + 4:
            if self.pending is not None:
                self.ring_strength[address - ADDR_STRENGTH0] = None
            else:
                self.ring_strength[address - ADDR_STRENGTH0] = data & 0xFFFF
        elif address == ADDR_CONTROL:
            self.ring_control = None if self.pending is not None else data & 1
        elif address == ADDR_COMMIT:
            if self.pending is not None:
                if event.kind != WRITE_FLOW:
                    raise ModelError("a held commit meets a pending one")
                return
            if None in self.ring_strength or self.ring_control is None:
                raise ModelError("commit of a ring register whose write may have been refused")
            if self.gated():
                self.top_fetched &= ~TOP_STOPPED_BIT
            self.held = (list(self.ring_strength), self.ring_control)
            self.pending = (list(self.held[0]), self.held[1])
            if not self.inside_tile():
                self.activate_pending()
            elif event.kind != WRITE_FLOW:
                raise ModelError("a held commit inside a tile never completes")
            elif self.quad_in_tile > FLOW_COMMIT_LAST_QUAD:
                raise ModelError("a commit during streaming too late in its tile")
        elif address == ADDR_FETCH:
            if event.kind == WRITE_FLOW:
                raise ModelError("a FETCH must hold the input")
            self.top_fetched = self.top_status()
            self.hub_fetched = True
            if data & 1:
                self.marker_error = False
            self.top_fresh = True

    def read_top(self, address):
        if address == ADDR_ID:
            return top_id(self.revision)
        if ADDR_STRENGTH0 <= address < ADDR_STRENGTH0 + 4:
            value = self.ring_strength[address - ADDR_STRENGTH0]
            if value is None:
                raise ModelError("read of a ring register whose write may have been refused")
            return value
        if address == ADDR_CONTROL:
            if self.ring_control is None:
                raise ModelError("read of a ring register whose write may have been refused")
            return self.ring_control
        if address == ADDR_STATUS:
            return int(self.top_fresh) << 1
        if address == ADDR_FETCHED:
            self.top_fresh = False
            return self.top_fetched
        return 0

    def read_ring(self, event):
        """Value of a ring read, with every crossing idle."""
        station = event.station
        if station == TOP_STATION:
            return self.read_top(event.address)
        if 1 <= station <= 4:
            return self.planes[station - 1].read(event.address)
        return 0

    def write_ring(self, event):
        if not event.is_write:
            return
        station = event.station
        if station == TOP_STATION:
            self.write_top(event)
            return
        if station == BROADCAST_STATION and self.gated():
            if event.kind == WRITE_PAUSE:
                self.hub_open()
            elif not self.broadcasts_open():
                if event.kind == WRITE_OPEN:
                    raise ModelError("a broadcast by the procedure before input stopped is seen")
                # refused at station 0 and taken by no partition
                self.refused_broadcasts += 1
                return
        if station == BROADCAST_STATION:
            targets = self.planes
        elif 1 <= station <= 4:
            targets = [self.planes[station - 1]]
        else:
            return
        if event.address == ADDR_LOAD and event.kind != WRITE_FLOW and self.inside_tile():
            raise ModelError("a held LOAD inside a tile never completes")
        for plane in targets:
            plane.write(event.address, event.data, event.kind)

    def fetch_check(self, event):
        station = event.station
        if station == TOP_STATION:
            self.write_top(Event(event.index, WRITE_PAUSE, event.header, ADDR_FETCH, event.data))
            fetched = self.top_fetched
        elif 1 <= station <= 4:
            plane = self.planes[station - 1]
            plane.write(ADDR_FETCH, event.data, WRITE_PAUSE)
            fetched = plane.fetched
        else:
            raise ModelError("FETCH_CHECK needs one station")

        # the bench reads STATUS and FETCHED after the answer
        self.read_ring(Event(event.index, READ_CHECK, header(station, 0), ADDR_FETCHED))
        return fetched

    def wait_stopped(self):
        """The hub waits for input stopped; a pending enable of 0 lands between tiles."""
        if not self.inside_tile():
            self.activate_pending()
        if not self.input_stopped():
            raise ModelError("input stopped is never seen")

        # the bench polls the top's status with FETCH
        self.top_fetched = self.top_status()
        self.top_fresh = False
        self.hub_fetched = True

    def load_flow(self, event):
        """LOAD = 1 broadcast with the input flowing, then LOAD = 0.

        A partition may or may not enter load mode before LOAD = 0, and no
        write is made in between, so nothing changes but the timing.
        """
        if event.station != BROADCAST_STATION or event.address != ADDR_LOAD or event.data != 1:
            raise ModelError("LOAD_FLOW is a broadcast LOAD = 1")
        if any(plane.load_active for plane in self.planes):
            raise ModelError("LOAD_FLOW in load mode")

        # release 1.5 refuses both writes at station 0 while the input flows
        if self.gated():
            if self.broadcasts_open():
                raise ModelError("LOAD_FLOW with the input known stopped")
            self.refused_broadcasts += 2

        # the bench fetches every status, whose load bit depends on timing
        for plane in self.planes:
            plane.fetched = None
            plane.fresh = False

    # Framing

    def start_tile(self):
        self.activate_pending()
        self.captured = list(self.active_strength)
        self.tile_quads = []

    def finish_tile(self):
        count_sum = sum(quad_count(quad) for quad in self.tile_quads)
        scales = [top_scale(self.captured[k], count_sum) for k in range(4)]
        finished = None
        for k, plane in enumerate(self.planes):
            samples = [[quad_sample(self.tile_quads[16 * y + x], k) for x in range(16)]
                       for y in range(16)]
            blocks = plane.tile(self.tile_row, self.tile_column, samples, scales[k])
            if finished is None:
                finished = [[key, [values]] for key, values in blocks]
            else:
                for entry, (key, values) in zip(finished, blocks):
                    assert entry[0] == key
                    entry[1].append(values)
        self.tile_log.append((self.tile_row, self.tile_column, count_sum, scales))
        for _, lanes in finished:
            for n in range(64):
                self.output.append(sum(lanes[k][n] << (16 * k) for k in range(4)))

        self.quad_in_tile = 0
        self.tile_column += 1
        if self.tile_column == TILES_PER_ROW:
            self.tile_column = 0
            self.tile_row += 1

    def complete_tile_row(self):
        if self.quad_in_tile == 0 and self.tile_column == 0:
            return
        while True:
            if self.quad_in_tile == 0:
                self.start_tile()
            while self.quad_in_tile < QUADS_PER_TILE:
                self.tile_quads.append(0)
                self.quad_in_tile += 1
            self.finish_tile()
            if self.tile_column == 0:
                return

    def accept(self, quad):
        tile_start = quad_tile_start(quad)
        stripe_start = quad_stripe_start(quad)

        if not self.searching:
            position_zero = self.quad_in_tile == 0
            if position_zero and self.tile_column == 0:
                good = tile_start == 1
            elif position_zero:
                good = tile_start == 1 and stripe_start == 0
            else:
                good = tile_start == 0 and stripe_start == 0
            if not good:
                self.marker_error = True
                self.complete_tile_row()
                self.searching = True

        if self.searching:
            if not self.active_enable:
                raise ModelError("input stopped in search with quads left")
            if not (tile_start and stripe_start):
                return
            self.searching = False
            self.tile_column = 0
            self.quad_in_tile = 0

        if self.quad_in_tile == 0:
            if not self.active_enable:
                raise ModelError("input stopped between tiles with quads left")
            if self.tile_column == 0 and stripe_start:
                self.tile_row = 0
                for plane in self.planes:
                    plane.new_stripe()
            self.start_tile()

        self.tile_quads.append(quad)
        self.quad_in_tile += 1
        if self.quad_in_tile == QUADS_PER_TILE:
            self.finish_tile()

    # Run a case

    def run(self, quads, events, honour_main_reset=True):
        """Returns the outputs after the last main reset and the values that events check."""
        events = sorted(enumerate(events), key=lambda item: (item[1].index, item[0]))
        position = 0
        fetched = {}
        stopped = False
        quiet_until = -1
        for index in range(len(quads) + 1):
            while position < len(events) and events[position][1].index == index:
                number, event = events[position]
                position += 1
                if index < quiet_until and event.kind != STOP:
                    raise ModelError(f"event at quad {index} while a LOAD_FLOW is still running")
                if event.kind in (WAIT_STOPPED, RESET_MAIN, RESET_RING, WRITE_FLOW, LOAD_FLOW) or \
                        event.station == TOP_STATION and event.kind != STOP:
                    self.hub_close()
                if event.kind in (WRITE_PAUSE, WRITE_FLOW):
                    self.write_ring(event)
                elif event.kind == WRITE_OPEN:
                    if not self.input_stopped():
                        raise ModelError("a write with the input offered needs input stopped")
                    self.write_ring(event)
                elif event.kind == WAIT_STOPPED:
                    self.wait_stopped()
                elif event.kind == LOAD_FLOW:
                    self.load_flow(event)
                    quiet_until = index + LOAD_FLOW_QUADS
                elif event.kind == FETCH_FULL:
                    fetched[number] = self.fetch_check(event)
                elif event.kind == READ_CHECK:
                    fetched[number] = self.read_ring(event)
                elif event.kind == RESET_MAIN:
                    if honour_main_reset:
                        self.reset_main()
                        self.output = []
                elif event.kind == RESET_RING:
                    self.reset_ring()
                elif event.kind == FETCH_CHECK:
                    fetched[number] = self.fetch_check(event)
                elif event.kind == STOP:
                    stopped = True
                else:
                    raise ModelError(f"unknown event kind {event.kind}")
            self.hub_close()
            if index == len(quads):
                break
            if stopped:
                raise ModelError("quads after STOP")
            self.accept(quads[index])
        if position != len(events):
            raise ModelError("events beyond the last quad")
        return self.output, fetched


def run_case(quads, events, width=W_DEFAULT, revision=0):
    """Model a case; returns (out, out_pre or None, checked values by event number)."""
    has_reset = any(event.kind == RESET_MAIN for event in events)
    block = SdnBlock(width, revision)
    out, fetched = block.run(quads, events)
    out_pre = None
    if has_reset:
        out_pre, _ = SdnBlock(width, revision).run(quads, events, honour_main_reset=False)
    return out, out_pre, fetched


# Configuration ring, byte by byte

# Cycles are counted at the top's station: entry t of a stream is taken by the
# top's station at cycle t and by the station at ring position k at cycle t + k.
# ring_out shows entry t at cycle t + 5.

RING_ORDER = (0, 1, 3, 4, 2)
PACKET_BYTES = 5
CROSSING_CYCLES = 8

ADDR_STRENGTH3 = ADDR_STRENGTH0 + 3


def ring_reset_windows(pulses):
    """First and last reset cycle of each station, in ring order, for ring_rst_n pulses.

    A pulse (fall, rise) holds ring_rst_n low in cycles fall to rise - 1. The
    synchronizer asserts at once and releases on the second edge after the rise,
    and each partition registers it at its pin, one cycle later than the top.
    """
    windows = []
    for position in range(len(RING_ORDER)):
        delay = 0 if position == 0 else 1
        windows.append([(fall + delay, rise + 1 + delay) for fall, rise in pulses])
    return windows


def ring_out_gated(cycle, pulses):
    """ring_out_valid is held low while ring_rst_n is low and until the synchronizer releases."""
    return any(fall <= cycle <= rise + 1 for fall, rise in pulses)


class TopRingRegisters:
    number = TOP_STATION

    def __init__(self, clock_state, revision=0):
        self.clock = clock_state
        self.revision = revision
        self.reset()

    def reset(self):
        self.strength = [0] * 4
        self.control = 1
        self.fresh = 0
        self.fetched = 0
        self.crossing = None

    def addressed(self, station):
        return station == self.number

    def refuses_broadcast(self):
        """Release 1.5: station 0 marks a broadcast write refused unless the input is known stopped."""
        if self.revision < BROADCAST_GATE_REVISION:
            return False
        return not (self.control == 0 and self.fetched & TOP_STOPPED_BIT)

    def busy(self, cycle):
        return self.crossing is not None and self.crossing[0] < cycle

    def tick(self, cycle):
        if self.crossing is None or cycle < self.crossing[1]:
            return
        _, _, kind, data = self.crossing
        self.crossing = None
        if kind == ADDR_COMMIT:
            self.clock["enable"] = data
        else:
            enable = self.clock["enable"]
            self.fetched = (int(self.clock["marker_error"]) | int(not enable) << 1 | enable << 2
                            | int(self.clock["searching"]) << 3)
            if data & 1:
                self.clock["marker_error"] = False
            self.fresh = 1

    def read(self, address, cycle):
        if address == ADDR_ID:
            return top_id(self.revision)
        if ADDR_STRENGTH0 <= address <= ADDR_STRENGTH3:
            return self.strength[address - ADDR_STRENGTH0]
        if address == ADDR_CONTROL:
            return self.control
        if address == ADDR_STATUS:
            return self.fresh << 1 | int(self.busy(cycle))
        if address == ADDR_FETCHED:
            self.fresh = 0
            return self.fetched
        return 0

    def write(self, address, data, cycle, crossing):
        if ADDR_STRENGTH0 <= address <= ADDR_STRENGTH3:
            self.strength[address - ADDR_STRENGTH0] = data & 0xFFFF
        elif address == ADDR_CONTROL:
            self.control = data & 1
        elif address == ADDR_COMMIT:
            self.crossing = (cycle, cycle + crossing, ADDR_COMMIT, self.control)
        elif address == ADDR_FETCH:
            self.crossing = (cycle, cycle + crossing, ADDR_FETCH, data)
            self.fresh = 0
        if address in (ADDR_COMMIT, ADDR_FETCH) and self.revision >= BROADCAST_GATE_REVISION:
            self.fetched &= ~TOP_STOPPED_BIT


class PlaneRingRegisters:
    def __init__(self, part_id, clock_state, revision=0):
        self.part_id = part_id
        self.number = part_id + 1
        self.clock = clock_state
        self.revision = revision
        self.reset()

    def reset(self):
        self.fresh = 0
        self.fetched = 0
        self.crossing = None

    def addressed(self, station):
        return station in (self.number, BROADCAST_STATION)

    def refuses_broadcast(self):
        return False

    def busy(self, cycle):
        return self.crossing is not None and self.crossing[0] < cycle

    def tick(self, cycle):
        if self.crossing is None or cycle < self.crossing[1]:
            return
        _, _, address, data = self.crossing
        self.crossing = None
        plane = self.clock
        if address == ADDR_LOAD:
            plane["load"] = bool(data & 1)
        elif address == ADDR_FETCH:
            if data & 0x40:
                entry = plane["profile"][data & 63]
                self.fetched = 0 if entry is None else entry
            else:
                if data & 0x80 and self.revision >= 1:
                    self.fetched = plane["floor"]
                else:
                    self.fetched = int(plane["load"]) | int(plane["refused"]) << 2
                if data & 1:
                    plane["refused"] = False
            self.fresh = 1
        elif address == ADDR_GAIN_FLOOR:
            if plane["load"]:
                plane["floor"] = min(data & 0xFFFFFF, FLOOR_MAX)
            else:
                plane["refused"] = True
        elif plane["load"]:
            plane["profile"][address - ADDR_PROFILE] = data & 0x1FFFFF
        else:
            plane["refused"] = True

    def read(self, address, cycle):
        if address == ADDR_ID:
            return plane_id(self.part_id, self.revision)
        if address == ADDR_STATUS:
            return self.fresh << 1 | int(self.busy(cycle))
        if address == ADDR_FETCHED:
            self.fresh = 0
            return self.fetched
        return 0

    def write(self, address, data, cycle, crossing):
        profile = ADDR_PROFILE <= address < ADDR_PROFILE + 64
        floor = address == ADDR_GAIN_FLOOR and self.revision >= 1
        if address in (ADDR_LOAD, ADDR_FETCH) or profile or floor:
            self.crossing = (cycle, cycle + crossing, address, data)
            if address == ADDR_FETCH:
                self.fresh = 0


class RingStation:
    """Byte count, arming and packet state of one station.

    With rule "armed" a station leaves reset armed only if its ring_in_valid was
    low in its last reset cycle, and is otherwise armed by its first idle cycle.
    Rule "restart" is a station that drops bytes in reset and counts from its
    first byte after it, which misframes a stream that runs through the reset.
    """

    def __init__(self, position, registers=None, rule="armed", crossing=CROSSING_CYCLES):
        if rule not in ("armed", "restart"):
            raise ModelError(f"unknown ring rule {rule}")
        self.position = position
        self.registers = registers
        self.rule = rule
        self.crossing = crossing
        self.armed = True
        self.count = 0
        self.packet = None
        self.headers = []
        self.executed = []

    def step(self, entry, valid, byte, in_reset):
        """Take entry `entry` of the stream; returns the byte forwarded, or None."""
        cycle = entry + self.position
        if self.registers is not None:
            self.registers.tick(cycle)
        if in_reset:
            self.count = 0
            self.packet = None
            if self.registers is not None:
                self.registers.reset()
            if self.rule == "restart":
                return None
            self.armed = not valid
            return byte if valid else None
        if not valid:
            self.armed = True
            self.count = 0
            self.packet = None
            return None
        out = byte
        if self.armed or self.rule == "restart":
            out = self.take(entry, cycle, byte)
        self.count = (self.count + 1) % PACKET_BYTES
        return out

    def take(self, entry, cycle, byte):
        registers = self.registers
        if self.count == 0:
            self.headers.append(entry)
            station = byte >> 5
            write = (byte >> 4) & 1
            self.packet = {"header": byte, "entry": entry, "write": False, "read": False, "data": 0}
            if registers is None:
                return byte
            addressed = write and registers.addressed(station)

            # release 1.5: station 0 refuses a broadcast unless the input is
            # known stopped, and no partition takes a write that arrives refused
            if write and station == BROADCAST_STATION and registers.refuses_broadcast():
                return byte | 0x08
            if write and byte & 0x08 and registers.number != TOP_STATION and \
                    registers.revision >= BROADCAST_GATE_REVISION:
                addressed = False
            if addressed and registers.busy(cycle):
                return byte | 0x08
            self.packet["write"] = bool(addressed)
            self.packet["read"] = not write and station == registers.number
            return byte
        packet = self.packet
        if self.count == 1:
            packet["address"] = byte
            if packet["read"]:
                packet["reply"] = registers.read(byte, cycle)
            return byte
        packet["data"] = (packet["data"] << 8) | byte
        if self.count == PACKET_BYTES - 1 and packet["write"]:
            registers.write(packet["address"], packet["data"], cycle, self.crossing)
            self.executed.append((packet["entry"], packet["header"], packet["address"], packet["data"]))
        if packet["read"]:
            return (packet["reply"] >> (8 * (PACKET_BYTES - 1 - self.count))) & 0xFF
        return byte


def ring_headers(stream, reset_ends, rule="armed"):
    """Stream entries that each station, in ring order, takes as packet headers.

    stream holds (valid, byte) for each cycle at the top's station. reset_ends
    gives, for each station, the last cycle of its reset (None for a station
    that is not reset), so that every earlier cycle is in reset. A packet
    executes at a station if its header entry is in that station's list.
    """
    entries = list(stream)
    headers = []
    for position, last in enumerate(reset_ends):
        station = RingStation(position, rule=rule)
        forwarded = []
        for entry, (valid, byte) in enumerate(entries):
            in_reset = last is not None and entry + position <= last
            out = station.step(entry, valid, byte, in_reset)
            forwarded.append((0, 0) if out is None else (1, out))
        headers.append(station.headers)
        entries = forwarded
    return headers


def ring_clock_state(enable=1):
    """clk-domain state that the ring can see: the top's and each partition's."""
    top = {"enable": enable, "marker_error": False, "searching": True}
    planes = [{"load": False, "refused": False, "floor": 0, "profile": [None] * 64} for _ in range(4)]
    return top, planes


def run_ring(stream, pulses, rule="armed", crossing=CROSSING_CYCLES, clock_state=None, revision=0):
    """ring_out for every cycle of a stream with ring_rst_n pulses, with the ring's registers.

    Returns (out, stations, clock_state): out[c] is the byte on ring_out at cycle
    c or None, and stations the RingStation of each ring position. The clk domain
    is idle, with no tile in flight.
    """
    top, planes = clock_state if clock_state is not None else ring_clock_state()
    windows = ring_reset_windows(pulses)
    entries = list(stream)
    stations = []
    for position, number in enumerate(RING_ORDER):
        if number == TOP_STATION:
            registers = TopRingRegisters(top, revision)
        else:
            registers = PlaneRingRegisters(number - 1, planes[number - 1], revision)
        station = RingStation(position, registers, rule, crossing)
        forwarded = []
        for entry, (valid, byte) in enumerate(entries):
            cycle = entry + position
            in_reset = any(first <= cycle <= last for first, last in windows[position])
            forwarded.append(station.step(entry, valid, byte, in_reset))
        stations.append(station)
        entries = [(0, 0) if byte is None else (1, byte) for byte in forwarded]
    out = []
    for cycle in range(len(stream)):
        entry = cycle - len(RING_ORDER)
        if entry < 0 or ring_out_gated(cycle, pulses) or not entries[entry][0]:
            out.append(None)
        else:
            out.append(entries[entry][1])
    return out, stations, (top, planes)
