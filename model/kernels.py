"""Bit-exact arithmetic of the Arnprior-SSL datapath.

Every function works on Python integers and gives exactly the values that
the RTL holds at the corresponding point.
"""

import math

FRAME = 512
HALF = 256
MICS = 8
CORDIC_STEPS = 12
CORDIC_START = 9949
GCC_LAGS = 16


def pairs():
    return [(i, j) for i in range(MICS) for j in range(i + 1, MICS)]


def saturate(value, bits=16):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def quarter_cosine():
    return [math.floor(32767 * math.cos(2 * math.pi * m / FRAME) + 0.5) for m in range(129)]


QUARTER = quarter_cosine()


def twiddle(m):
    """W_512^m as (cos, sin) in Q15, built from the quarter-wave table only."""
    m %= FRAME
    quadrant, offset = divmod(m, 128)
    if quadrant == 0:
        return QUARTER[offset], -QUARTER[128 - offset]
    if quadrant == 1:
        return -QUARTER[128 - offset], -QUARTER[offset]
    if quadrant == 2:
        return -QUARTER[offset], QUARTER[128 - offset]
    return QUARTER[128 - offset], QUARTER[offset]


def hann():
    half = [math.floor(32767 * (0.5 - 0.5 * math.cos(2 * math.pi * n / FRAME)) + 0.5) for n in range(HALF + 1)]
    return [half[n] if n <= HALF else half[FRAME - n] for n in range(FRAME)]


WINDOW = hann()


def window(samples):
    return [(x * w) >> 11 for x, w in zip(samples, WINDOW)]


def butterfly(a, b):
    return (((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1),
            ((a[0] - b[0]) >> 1, (a[1] - b[1]) >> 1))


def minus_j(a):
    return a[1], saturate(-a[0])


def rotate(a, m):
    c, s = twiddle(m)
    return (saturate((a[0] * c - a[1] * s) >> 15),
            saturate((a[0] * s + a[1] * c) >> 15))


def fft512(data):
    """Radix-2^2 decimation in frequency with a halving at every butterfly.

    data holds 512 (re, im) pairs in natural order. The result is in
    bit-reversed order: position p holds bin bitrev9(p).
    """
    a = list(data)
    size = FRAME
    while size >= 4:
        quarter = size // 4
        step = FRAME // size
        for base in range(0, FRAME, size):
            for n in range(size // 2):
                a[base + n], a[base + n + size // 2] = butterfly(a[base + n], a[base + n + size // 2])
            for half in (0, size // 2):
                for n in range(quarter):
                    upper = base + half + n
                    lower = upper + quarter
                    if half:
                        a[lower] = minus_j(a[lower])
                    a[upper], a[lower] = butterfly(a[upper], a[lower])
            for k1 in (0, 1):
                for k2 in (0, 1):
                    for n in range(quarter):
                        spot = base + k1 * (size // 2) + k2 * quarter + n
                        a[spot] = rotate(a[spot], step * n * (k1 + 2 * k2))
        size //= 4
    for base in range(0, FRAME, 2):
        a[base], a[base + 1] = butterfly(a[base], a[base + 1])
    return a


def bitrev9(p):
    return int(format(p, "09b")[::-1], 2)


def spectrum(samples):
    """Bins 0 to 255 of one microphone's 512-sample frame, in natural order."""
    out = fft512([(x, 0) for x in window(samples)])
    bins = [None] * HALF
    for p, value in enumerate(out):
        k = bitrev9(p)
        if k < HALF:
            bins[k] = value
    return bins


def cross(a, b):
    """X_i times the conjugate of X_j, 33-bit parts."""
    return a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1]


def unit(c):
    """Unit-magnitude direction of c, scaled to 2^14, by a 12-step CORDIC."""
    x, y = c
    largest = max(abs(x), abs(y))
    if largest == 0:
        return 0, 0
    bits = largest.bit_length()
    if bits > 15:
        x, y = x >> (bits - 15), y >> (bits - 15)
    else:
        x, y = x << (15 - bits), y << (15 - bits)
    flip = x < 0
    if flip:
        x, y = -x, -y
    u, v = CORDIC_START, 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            u, v = u - (v >> i), v + (u >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
            u, v = u + (v >> i), v - (u >> i)
    if flip:
        u, v = -u, -v
    return u, v


def inverse_input(units):
    """The conjugate-symmetric 512-point sequence of one pair, conjugated for the inverse transform."""
    seq = [(0, 0)] * FRAME
    for k in range(1, HALF):
        seq[k] = units[k]
        seq[FRAME - k] = (units[k][0], saturate(-units[k][1]))
    return [(re, saturate(-im)) for re, im in seq]


def gcc(bins_i, bins_j):
    """Lags -16 to +16 of one pair's GCC-PHAT, as a dict lag: value."""
    units = [(0, 0)] + [unit(cross(bins_i[k], bins_j[k])) for k in range(1, HALF)]
    out = fft512(inverse_input(units))
    lags = {}
    for p, value in enumerate(out):
        n = bitrev9(p)
        lag = n if n < HALF else n - FRAME
        if -GCC_LAGS <= lag <= GCC_LAGS:
            lags[lag] = value[0]
    return lags


def gcc_words(lags):
    """The 32 GCC-store words of one pair: word w holds lag w-16 low and w-15 high."""
    return [((lags[w - 15] & 0xFFFF) << 16) | (lags[w - 16] & 0xFFFF) for w in range(32)]


def pair_value(words, delay_i, delay_j):
    """Interpolated GCC of one pair at a point, from its delays in eighths of a sample."""
    lag = max(-128, min(128, delay_i - delay_j))
    w = min((lag >> 3) + 16, 31)
    fraction = lag - 8 * (w - 16)
    low = words[w] & 0xFFFF
    high = words[w] >> 16
    low -= (low & 0x8000) << 1
    high -= (high & 0x8000) << 1
    return low + (((high - low) * fraction) >> 3)


def score(gcc_store, delays):
    """Steered response of one point: gcc_store[p] is pair p's 32 words, delays the point's eight."""
    return sum(pair_value(gcc_store[p], delays[i], delays[j]) for p, (i, j) in enumerate(pairs()))
