# Eigensolver word-length study

import argparse
import math
import sys

import numpy as np

import reference
import scenes
from bfe import eigen
from check_float import EIGENVALUE_TOLERANCE
from check_float import MAP_RANGE_DB
from check_float import MAP_TOLERANCE_DB

PLANNED_WIDTH = eigen.WORK_W
HEADROOM_BITS = PLANNED_WIDTH - 21
NOISE_TOLERANCE = 0.10
STUDY_GRID = {"width": 12, "height": 9, "u0": -24000, "v0": -20000, "du": 4363, "dv": 5000}

AS_BUILT_SHIFT = eigen.block_shift
AS_BUILT_PIVOT = eigen.pivot


# Pivot of the first plan, which forced the pivot's off-diagonal entry to zero
def pivot_zeroed(work, vectors, slot_a, slot_b, exchange, trace=None):
    AS_BUILT_PIVOT(work, vectors, slot_a, slot_b, exchange, trace)
    dest_p, dest_q = (slot_b, slot_a) if exchange else (slot_a, slot_b)
    work[dest_p][dest_q] = (0, 0)
    work[dest_q][dest_p] = (0, 0)


# Set the working and eigenvector word width, keeping the same headroom above the largest diagonal
def configure(width, zeroed):
    eigen.WORK_W = width
    eigen.ONE_V = 1 << (width - 2)
    top = width - HEADROOM_BITS
    eigen.block_shift = lambda largest: 0 if largest <= 0 else top - largest.bit_length()
    eigen.pivot = pivot_zeroed if zeroed else AS_BUILT_PIVOT


def restore():
    eigen.WORK_W = PLANNED_WIDTH
    eigen.ONE_V = 1 << (PLANNED_WIDTH - 2)
    eigen.block_shift = AS_BUILT_SHIFT
    eigen.pivot = AS_BUILT_PIVOT


def float_map(values, vectors, mic_pos, wavenumber, nu, floor):
    ctx = dict(STUDY_GRID, nu=nu, wavenumber=wavenumber)
    weights = np.where(values > floor, np.abs(values) ** (1.0 / nu), 0.0)
    levels = []
    for u, v in reference.pixel_directions(ctx):
        steering = reference.steering_vector(mic_pos, wavenumber, u, v)
        power = float(np.abs(steering.conj() @ vectors) ** 2 @ weights)
        levels.append(10 * nu * math.log10(power) if power > 0 else -np.inf)
    return np.array(levels)


# Fixed point at one width against the exact matrix at the same scale. The design floors
# eigenvalues at 16 LSBs of its own word, while the truth keeps the planned design's floor.
def study(matrix, width, zeroed, sweeps, mic_pos, wavenumber, nu):
    configure(width, zeroed)
    words = eigen.words_from_matrix([[(int(matrix[i, j].real), int(matrix[i, j].imag)) for j in range(16)]
                                     for i in range(16)])
    shift, work = eigen.harvest(words)
    values, vectors, _ = eigen.solve(work, sweeps)
    restore()

    values = np.array(values, dtype=float)
    order = np.argsort(values)
    fixed = values[order]
    fixed_vectors = np.array([[complex(*vectors[i][c]) for c in order] for i in range(16)]) / 2.0 ** (width - 2)
    exact, exact_vectors = np.linalg.eigh(matrix * 2.0**shift)
    largest = exact[-1]
    floor = reference.EIGENVALUE_FLOOR
    true_floor = floor * 2.0 ** (width - PLANNED_WIDTH)

    # map error within the window below the peak
    measured = float_map(fixed, fixed_vectors, mic_pos, wavenumber, nu, floor)
    expected = float_map(exact, exact_vectors, mic_pos, wavenumber, nu, true_floor)
    low = np.max(expected) - MAP_RANGE_DB
    map_error = float(np.max(np.abs(np.maximum(measured, low) - np.maximum(expected, low))))

    return {
        "width": width,
        "shift": shift,
        "largest": abs(fixed[-1] - largest) / largest,
        "noise_mean": float(np.mean(exact[:-1])),
        "noise_error": float(np.max(np.abs(fixed[:-1] - exact[:-1]))),
        "negative": int(np.sum(fixed[:-1] < 0)),
        "floored": int(np.sum(fixed[:-1] <= floor)),
        "floored_exact": int(np.sum(exact[:-1] <= true_floor)),
        "map_error_db": map_error,
    }


def one_source_scene(rng, mic_pos, wavenumber):
    snapshots = scenes.sources(rng, mic_pos, wavenumber, [(0.2, -0.1)], [0.5], 0.005, 64)
    return reference.cross_spectral(snapshots)


def rank_one_scene(rng, mic_pos, wavenumber):
    snapshots = scenes.rank_one(rng, mic_pos, wavenumber, (-0.3, 0.25), 0.99, 4)
    return reference.cross_spectral(snapshots)


def meets(row, scene):
    if row["largest"] > EIGENVALUE_TOLERANCE or row["map_error_db"] > MAP_TOLERANCE_DB:
        return False
    if scene == "rank 1":
        return row["floored"] == row["floored_exact"] == 15
    limit = NOISE_TOLERANCE * row["noise_mean"]
    return row["noise_error"] <= limit and row["floored"] == row["floored_exact"]


def main():
    parser = argparse.ArgumentParser(description="Working word width against floating point")
    parser.add_argument("--widths", default="20,24,26,28,30")
    parser.add_argument("--sweeps", type=int, default=6)
    parser.add_argument("--nu", type=int, default=4)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--planned", type=int, default=PLANNED_WIDTH, help="width held to the tolerances")
    arguments = parser.parse_args()
    widths = sorted(set(int(text) for text in arguments.widths.split(",")) | {arguments.planned})
    mic_pos = scenes.spiral_positions()
    wavenumber = 9000
    rng = np.random.default_rng(arguments.seed)
    matrices = {"one source": one_source_scene(rng, mic_pos, wavenumber),
                "rank 1": rank_one_scene(rng, mic_pos, wavenumber)}

    print(f"word-length study: {arguments.sweeps} sweeps, CORDIC {eigen.CORDIC_W} bits and {eigen.STEPS} "
          f"iterations, largest diagonal {HEADROOM_BITS} bits below the word's top, maps at nu = {arguments.nu}")
    print(f"{'scene':10} {'pivot':8} {'width':>5} {'shift':>5} {'largest':>8} {'noise':>8} {'error':>7} "
          f"{'neg':>4} {'floor':>6} {'map':>7}  result")
    print(f"{'':10} {'block':8} {'bits':>5} {'':>5} {'ppm':>8} {'LSB':>8} {'LSB':>7} "
          f"{'':>4} {'fx/fl':>6} {'dB':>7}")

    verdict = {}
    for scene, matrix in matrices.items():
        for zeroed in (False, True):
            for width in widths:
                row = study(matrix, width, zeroed, arguments.sweeps, mic_pos, wavenumber, arguments.nu)
                passed = meets(row, scene)
                verdict[(scene, zeroed, width)] = passed
                pivot = "zeroed" if zeroed else "rotated"
                print(f"{scene:10} {pivot:8} {width:5d} {row['shift']:5d} {1e6 * row['largest']:8.1f} "
                      f"{row['noise_mean']:8.1f} {row['noise_error']:7.1f} {row['negative']:4d} "
                      f"{row['floored']:3d}/{row['floored_exact']:<2d} {row['map_error_db']:7.3f}  "
                      f"{'meets' if passed else 'misses'}", flush=True)

    # the design as built must meet the tolerances at the planned width
    planned = [verdict[(scene, False, arguments.planned)] for scene in matrices]
    print(f"tolerances: largest within {1e6 * EIGENVALUE_TOLERANCE:.0f} ppm, noise eigenvalues within "
          f"{NOISE_TOLERANCE:.0%} of their mean, rank-1 noise at or below the floor, "
          f"maps within {MAP_TOLERANCE_DB} dB over {MAP_RANGE_DB:.0f} dB")
    if all(planned):
        print(f"PASS width {arguments.planned} as built meets the tolerances")
        return 0
    print(f"FAIL width {arguments.planned} as built misses the tolerances")
    return 1


if __name__ == "__main__":
    sys.exit(main())
