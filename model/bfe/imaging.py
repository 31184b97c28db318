"""Imager reference model"""

import math

import numpy as np

NUM_MICS = 16

# eigenvalue floor in working LSBs
FLOOR = 16

# shift-and-add logarithm and exponential
ENGINE_W = 26
ENGINE_F = 24
ENGINE_STEPS = 24
ENGINE_TABLE = [0] + [round(math.log2(1.0 + 2.0 ** -i) * 2 ** ENGINE_F)
                      for i in range(1, ENGINE_STEPS + 1)]

# coefficient scale factor fraction bits and coefficient limit
SCALE_BITS = 20
COEF_MAX = 2 ** 17 - 1

# projection truncation before squaring
PROJ_SHIFT = 13
PROJ_MAX = 2 ** 23 - 1

# phase and sine table
PHASE_LOW = 19
PHASE_BITS = 20
TABLE_SIZE = 32
SINCOS_TABLE = [(round(math.cos((2 * j + 1) * math.pi / 256) * 2 ** 19),
                 round(math.sin((2 * j + 1) * math.pi / 256) * 2 ** 19))
                for j in range(TABLE_SIZE)]
PI_CONSTANT = 25736

# the word of a nonzero sum always lies within +-2^30
MAP_LIMIT = 2 ** 30
MAP_EMPTY = 0x80000000


def eigs_per_lane(lanes):
    return (NUM_MICS + lanes - 1) // lanes


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# shift-and-add engine

def normalize(value):
    """Return (n, x) with value = x * 2^(n - ENGINE_W), x in [2^W, 2^(W+1))."""
    n = value.bit_length() - 1
    if n >= ENGINE_W:
        x = value >> (n - ENGINE_W)
    else:
        x = value << (ENGINE_W - n)
    return n, x


def engine_log2(value):
    """log2(value) in units of 2^-ENGINE_F for an integer value >= 1."""
    n, x = normalize(value)
    two = 2 << ENGINE_W
    z = 1 << ENGINE_F
    for i in range(1, ENGINE_STEPS + 1):
        trial = x + (x >> i)
        if trial < two:
            x = trial
            z -= ENGINE_TABLE[i]
    return (n << ENGINE_F) + z


def engine_exp2(fraction):
    """2^(fraction / 2^F) in units of 2^-ENGINE_W for 0 <= fraction < 2^F."""
    x = 1 << ENGINE_W
    z = fraction
    for i in range(1, ENGINE_STEPS + 1):
        if z >= ENGINE_TABLE[i]:
            z -= ENGINE_TABLE[i]
            x = x + (x >> i)
    return x


# scaling

def root_exponent(value, nu):
    """log2(value) / (2 nu) in units of 2^-ENGINE_F (floor of the exact quotient)."""
    return engine_log2(value) // (2 * nu)


def scaling(eigenvalues, nu):
    """Return (exponent, [scale factor per slot]) with factors in units of 2^-SCALE_BITS."""
    live = [value for value in eigenvalues if value > FLOOR]
    if not live:
        return 0, [0] * NUM_MICS
    top = root_exponent(max(live), nu)
    exponent = (top + (1 << ENGINE_F) - 1) >> ENGINE_F
    factors = []
    for value in eigenvalues:
        if value <= FLOOR:
            factors.append(0)
            continue
        delta = root_exponent(value, nu) - (exponent << ENGINE_F)
        whole = delta >> ENGINE_F
        fraction = delta & ((1 << ENGINE_F) - 1)
        mantissa = engine_exp2(fraction)
        drop = ENGINE_W - SCALE_BITS - whole
        factors.append(mantissa >> drop if drop < 64 else 0)
    return exponent, factors


def coefficient(element, factor):
    """Round element (Q2.26) times factor (Q1.20) to Q1.17 and limit it."""
    product = element * factor
    value = (product + (1 << 28)) >> 29
    return max(-COEF_MAX, min(value, COEF_MAX))


def lane_words(eigenvalues, vectors, nu, lanes):
    """Coefficient words of every lane: words[l][address] = (re, im)."""
    exponent, factors = scaling(eigenvalues, nu)
    per_lane = eigs_per_lane(lanes)
    words = []
    for lane in range(lanes):
        memory = []
        for local in range(per_lane):
            slot = lane * per_lane + local
            for mic in range(NUM_MICS):
                if slot < NUM_MICS and factors[slot]:
                    re, im = vectors[mic][slot]
                    memory.append((coefficient(re, factors[slot]),
                                   coefficient(im, factors[slot])))
                else:
                    memory.append((0, 0))
        words.append(memory)
    return exponent, words


# steering

def sincos(theta):
    """(cos, sin) of 2 pi (theta + 1/2) / 2^20 in Q1.16."""
    octant = theta >> 17
    position = theta & 0x1FFFF
    if octant & 1:
        position ^= 0x1FFFF
    index = position >> 12
    offset = 2 * (position & 0xFFF) - 4095
    delta = (offset * PI_CONSTANT + 1024) >> 11
    small = delta >> 7
    half_square = (small * small) >> 9
    table_cos, table_sin = SINCOS_TABLE[index]
    cos_turn = ((table_cos >> 5) * delta) >> 17
    sin_turn = ((table_sin >> 5) * delta) >> 17
    cos_drop = ((table_cos >> 9) * half_square) >> 13
    sin_drop = ((table_sin >> 9) * half_square) >> 13
    cos_value = (table_cos - cos_drop - sin_turn + 4) >> 3
    sin_value = (table_sin - sin_drop + cos_turn + 4) >> 3
    if octant in (1, 2, 5, 6):
        cos_value, sin_value = sin_value, cos_value
    if octant in (2, 3, 4, 5):
        cos_value = -cos_value
    if octant >= 4:
        sin_value = -sin_value
    return cos_value, sin_value


def phase(ctx, mic_pos, mic, x, y):
    """20-bit phase of a microphone at pixel (x, y)."""
    u = ctx["u0"] + x * ctx["du"]
    v = ctx["v0"] + y * ctx["dv"]
    mask = (1 << 39) - 1
    ku = (ctx["wavenumber"] * u) & mask
    kv = (ctx["wavenumber"] * v) & mask
    mx, my = mic_pos[mic]
    total = (mx * ku + my * kv) & mask
    return total >> PHASE_LOW


def phasors(ctx, mic_pos, x, y):
    """Steering phasors g_i = exp(-j 2 pi phase_i) as (re, im) in Q1.16."""
    result = []
    for mic in range(NUM_MICS):
        cos_value, sin_value = sincos(phase(ctx, mic_pos, mic, x, y))
        result.append((cos_value, -sin_value))
    return result


# lanes and map word

def lane_sums(words, steer):
    """Sum of squared truncated projections for every lane."""
    g = np.array(steer, dtype=np.int64)
    sums = []
    for memory in words:
        w = np.array(memory, dtype=np.int64).reshape(-1, NUM_MICS, 2)
        proj_re = (g[:, 0] * w[:, :, 0] + g[:, 1] * w[:, :, 1]).sum(axis=1)
        proj_im = (g[:, 0] * w[:, :, 1] - g[:, 1] * w[:, :, 0]).sum(axis=1)
        proj_re = np.clip(proj_re >> PROJ_SHIFT, -PROJ_MAX, PROJ_MAX)
        proj_im = np.clip(proj_im >> PROJ_SHIFT, -PROJ_MAX, PROJ_MAX)
        sums.append(int((proj_re * proj_re + proj_im * proj_im).sum()))
    return sums


def level_offset(exponent):
    """Integer log2 correction of the fixed-point scaling."""
    return 2 * (exponent + PROJ_SHIFT - 33)


def map_word(total, ctx, exponent):
    """Map word of one pixel from the sum of the lane sums."""
    if total == 0:
        return MAP_EMPTY
    log_value = engine_log2(total) + (level_offset(exponent) << ENGINE_F)
    scaled = ctx["nu"] * log_value
    word = (scaled + (1 << (ENGINE_F - 17))) >> (ENGINE_F - 16)
    word -= ctx["shift"] << 16
    assert -MAP_LIMIT < word < MAP_LIMIT
    return word & 0xFFFFFFFF


def bin_map(eigenvalues, V, ctx, mic_pos, lanes):
    """Map words of one bin in output order (row-major, y outer).

    eigenvalues: 16 signed working-scale integers, one a slot.
    V[i][c]: (re, im) integers of element i of eigenvector slot c, Q2.26.
    ctx: the bin_ctx_t fields by name (shift, nu, width, height, u0, v0, du, dv, wavenumber).
    mic_pos: 16 (x, y) signed position integers.
    lanes: the lane count, which only shares the slots out among the lanes; the words do not
    depend on it, because the lane sums add exactly.
    """
    exponent, words = lane_words(eigenvalues, V, ctx["nu"], lanes)
    result = []
    for y in range(ctx["height"]):
        for x in range(ctx["width"]):
            total = sum(lane_sums(words, phasors(ctx, mic_pos, x, y)))
            result.append(map_word(total, ctx, exponent))
    return result


def bin_map_float(eigenvalues, V, ctx, mic_pos, lanes=2):
    """Floating-point map: 2^16 (nu log2 s - shift), -inf where s = 0."""
    del lanes
    values = np.array(eigenvalues, dtype=float)
    vectors = np.array([[complex(re, im) for re, im in row] for row in V]) / 2.0 ** 26
    roots = np.where(values > FLOOR, np.abs(values) ** (1.0 / (2 * ctx["nu"])), 0.0)
    weighted = vectors * roots[np.newaxis, :]
    mics = np.array(mic_pos, dtype=float)
    result = []
    for y in range(ctx["height"]):
        for x in range(ctx["width"]):
            u = ctx["u0"] + x * ctx["du"]
            v = ctx["v0"] + y * ctx["dv"]
            turns = ctx["wavenumber"] * (mics[:, 0] * u + mics[:, 1] * v) / 2.0 ** 39
            g = np.exp(-2j * np.pi * turns)
            s = float(np.sum(np.abs(g.conj() @ weighted) ** 2))
            if s > 0:
                result.append(2.0 ** 16 * (ctx["nu"] * math.log2(s) - ctx["shift"]))
            else:
                result.append(-math.inf)
    return result


def signed_word(word):
    return wrap_signed(word, 32)
