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


# Fixed-point helpers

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


def gain_value(re, im, profile_value, scale, W=W_DEFAULT):
    power = re * re + im * im
    noise = (profile_value * scale) >> (38 - 2 * W)
    total = power + noise
    if total == 0:
        return 32768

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

    return min((power_n * reciprocal) >> 16, 32768)


def gain_bin(re, im, profile_value, scale, W=W_DEFAULT):
    gain = gain_value(re, im, profile_value, scale, W)
    return (re * gain + 16384) >> 15, (im * gain + 16384) >> 15


# Top noise scale

R_TABLE = [0, 65535] + [65536 // i for i in range(2, 256)]


def top_scale(strength, count_sum):
    i = count_sum >> 4
    if i == 0:
        return 65535
    return min(65535, (strength * R_TABLE[i]) >> 12)


# Tile filter

def filter_tile(samples, profile, scale, W=W_DEFAULT):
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
            col_re[q], col_im[q] = gain_bin(col_re[q], col_im[q], profile_value, scale, W)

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
