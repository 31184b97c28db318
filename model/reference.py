# Floating-point reference of the data path

import numpy as np

EIGENVALUE_FLOOR = 16
MAP_UNIT = 2**16
MAP_MIN = -(2**31)
WORK_TOP = 21

# Steering phase in cycles is wavenumber * (x * u + y * v) * PHASE_SCALE,
# with u and v as direction cosines and x, y, wavenumber as register integers.
PHASE_SCALE = 2.0**-24


# Cross-spectral matrix in accumulator units
def cross_spectral(snapshots, truncate=True):
    samples = np.array([[complex(real, imag) for real, imag in snapshot] for snapshot in snapshots])
    if not truncate:
        return (samples.T @ samples.conj()) / 2**14
    real = samples.real
    imag = samples.imag
    matrix = np.zeros((16, 16), dtype=complex)
    for i in range(16):
        for j in range(i, 16):
            term_re = np.floor((real[:, i] * real[:, j] + imag[:, i] * imag[:, j]) / 2**14)
            term_im = np.floor((imag[:, i] * real[:, j] - real[:, i] * imag[:, j]) / 2**14)
            matrix[i, j] = complex(term_re.sum(), term_im.sum())
            matrix[j, i] = matrix[i, j].conjugate()
    return matrix


# Block-normalizing shift of the harvest
def harvest_shift(matrix, top=WORK_TOP):
    largest = int(round(max(np.real(np.diag(matrix)).max(), 0)))
    if largest == 0:
        return 0
    return top - largest.bit_length()


def eigen(matrix):
    values, vectors = np.linalg.eigh(matrix)
    return values, vectors


def steering_vector(mic_pos, wavenumber, u, v):
    x = np.array([position[0] for position in mic_pos], dtype=float)
    y = np.array([position[1] for position in mic_pos], dtype=float)
    phase = wavenumber * (x * u + y * v) * PHASE_SCALE
    return np.exp(-2j * np.pi * phase)


def pixel_directions(ctx):
    directions = []
    for row in range(ctx["height"]):
        for column in range(ctx["width"]):
            u = (ctx["u0"] + column * ctx["du"]) / 2**15
            v = (ctx["v0"] + row * ctx["dv"]) / 2**15
            directions.append((u, v))
    return directions


# Map levels from eigenvalues in accumulator units, floored in working units
def map_levels(values, vectors, ctx, mic_pos, shift, floor=EIGENVALUE_FLOOR):
    nu = ctx["nu"]
    values = np.asarray(values, dtype=float)
    weights = np.where(values * 2.0**shift > floor, np.abs(values) ** (1.0 / nu), 0.0)
    levels = []
    for u, v in pixel_directions(ctx):
        steering = steering_vector(mic_pos, ctx["wavenumber"], u, v)
        projection = np.abs(steering.conj() @ vectors) ** 2
        power = float(projection @ weights)
        levels.append(MAP_UNIT * nu * np.log2(power) if power > 0 else float("-inf"))
    return levels


# Map of one bin at the level of the unshifted matrix
def bin_map(matrix, ctx, mic_pos, shift=None, floor=EIGENVALUE_FLOOR):
    if shift is None:
        shift = harvest_shift(matrix)
    values, vectors = eigen(matrix)
    return map_levels(values, vectors, ctx, mic_pos, shift, floor)


def to_decibels(map_units):
    return 10 * np.log10(2) * np.asarray(map_units, dtype=float) / MAP_UNIT
