#!/usr/bin/env python3
# Model accuracy on scene populations

import argparse
import multiprocessing
import sys

import numpy as np

import check_eigen
import check_float
import reference
import scenes
from bfe import eigen
from bfe import front

SWEEPS = (6, 8)
GRID_WAVENUMBER = 4821
GRID_SCENES = 300
QUARTER_MATRICES = 150
MAP_SEEDS = range(1, 15)
MAP_SCENES_PER_SEED = 30
MAP_NUS = (1, 2, 3, 4, 6, 8, 16, 32, 64, 128, 255)
HIGH_EIGENVALUES = 100


# Place 16 microphones on a 4 x 4 grid of 2,000 steps
def grid_positions():
    return [(((mic % 4) * 2 - 3) * 1000, ((mic // 4) * 2 - 3) * 1000) for mic in range(16)]


# Accumulate a bin with the rounded term, as the block does
def accumulate(snapshots):
    matrix = [[(0, 0)] * eigen.SIZE for _ in range(eigen.SIZE)]
    for samples in snapshots:
        for row in range(eigen.SIZE):
            for column in range(row, eigen.SIZE):
                real, imag = front.cross_term(samples[row], samples[column])
                matrix[row][column] = (matrix[row][column][0] + real, matrix[row][column][1] + imag)
    return eigen.words_from_matrix(matrix)


# Measure the first four rows of the eigensolver's accuracy table, as check_eigen.py does
def eigen_rows(words):
    _, work = eigen.harvest(words)
    dense = check_eigen.to_array(work)
    exact = np.linalg.eigvalsh(dense)
    largest = max(abs(exact[0]), abs(exact[-1]), 1.0)
    norm = max(float(np.linalg.norm(dense)), 1.0)
    large = np.abs(exact) >= check_eigen.LARGE_FRACTION * largest
    rows = {}
    for sweeps in SWEEPS:
        values, vectors, final = eigen.solve(work, sweeps)
        values = np.array(values, dtype=float)
        error = np.abs(np.sort(values) - exact)
        columns = check_eigen.to_array(vectors) / eigen.ONE_V
        residual = 0.0
        for slot in range(eigen.SIZE):
            column = columns[:, slot] / max(np.linalg.norm(columns[:, slot]), 1e-12)
            residual = max(residual, float(np.linalg.norm(dense @ column - values[slot] * column)))
        rows[sweeps] = {
            "large": float(np.max(error[large], initial=0.0)) / largest,
            "small": float(np.max(error[~large], initial=0.0)),
            "residual": residual / largest,
            "off": check_eigen.off_norm(final) / norm,
        }
    return rows


# Draw three sources of falling level on the grid
def grid_scenes():
    rng = np.random.default_rng(11)
    positions = grid_positions()
    population = []
    for _ in range(GRID_SCENES):
        directions = [tuple(rng.uniform(-0.6, 0.6, 2)) for _ in range(3)]
        a = rng.integers(0, 4)
        b = rng.integers(15, 26)
        c = rng.integers(15, 23)
        amplitudes = [0.25, 0.25 * 10 ** (-a / 20), 0.25 * 10 ** (-b / 20)]
        population.append(scenes.sources(rng, positions, GRID_WAVENUMBER, directions, amplitudes,
                                         0.25 * 10 ** (-c / 20), rng.integers(100, 250)))
    return population


# Draw samples of one magnitude in whole quarter turns
def quarter_matrices():
    rng = np.random.default_rng(5)
    population = []
    for _ in range(QUARTER_MATRICES):
        count = int(rng.integers(4, 34))
        magnitude = int(rng.integers(4000, 60001))
        turns = [(magnitude, 0), (0, magnitude), (-magnitude, 0), (0, -magnitude)]
        population.append([[turns[k] for k in row] for row in rng.integers(0, 4, (count, 16))])
    return population


def eigen_job(snapshots):
    return eigen_rows(accumulate(snapshots))


# Draw one source at 40 dB, one to three sources, and rank one, in turn
def map_scenes(seed):
    rng = np.random.default_rng(seed)
    positions = scenes.spiral_positions()
    population = []
    for index in range(MAP_SCENES_PER_SEED):
        kind = index % 4
        if kind == 0:
            snapshots = scenes.sources(rng, positions, check_float.WAVENUMBER, [tuple(rng.uniform(-0.5, 0.5, 2))],
                                       [0.5], 0.005, 64)
        elif kind == 3:
            snapshots = scenes.rank_one(rng, positions, check_float.WAVENUMBER, tuple(rng.uniform(-0.5, 0.5, 2)),
                                        0.9, 4)
        else:
            count = int(rng.integers(1, 4))
            directions = [tuple(rng.uniform(-0.5, 0.5, 2)) for _ in range(count)]
            amplitudes = [0.4 * 10 ** (-rng.uniform(0, 12) / 20) for _ in range(count)]
            snapshots = scenes.sources(rng, positions, check_float.WAVENUMBER, directions, amplitudes, 0.004,
                                       int(rng.integers(32, 200)))
        population.append(snapshots)
    return population


# Image each scene at every nu and keep its smallest exact eigenvalue in working LSBs
def map_job(seed):
    positions = scenes.spiral_positions()
    results = []
    for snapshots in map_scenes(seed):
        shift = reference.harvest_shift(reference.cross_spectral(snapshots))
        exact = np.linalg.eigvalsh(reference.cross_spectral(snapshots, truncate=False)) * 2.0 ** shift
        errors = {}
        shifts_equal = True
        for nu in MAP_NUS:
            writes, bins = check_float.run_block(positions, [snapshots], nu, 6, [check_float.BIN])
            compared = check_float.compare(bins[0], snapshots, writes, positions)
            errors[nu] = compared["map"]
            shifts_equal = shifts_equal and compared["shift"] == compared["reference_shift"]
        results.append({"smallest": float(np.min(exact)), "errors": errors, "shifts_equal": shifts_equal})
    return results


# Report the rows that miss, by sweep count
def study_eigen(pool):
    for name, population in (("three sources, 4 x 4 grid", grid_scenes()),
                             ("quarter-turn samples", quarter_matrices())):
        print(f"{name}: solving {len(population)} matrices", flush=True)
        results = pool.map(eigen_job, population)
        limits = {"large": check_eigen.LARGE_ERROR, "small": check_eigen.SMALL_ERROR,
                  "residual": check_eigen.RESIDUAL, "off": check_eigen.SWEEP_FLOOR}
        for sweeps in SWEEPS:
            for row, limit in limits.items():
                values = np.array([result[sweeps][row] for result in results])
                over = np.nonzero(values > limit)[0].tolist()
                line = f"  {sweeps} sweeps {row:8} largest {values.max():.3g}, over {limit:.3g}: {len(over)} {over}"
                if row == "large":
                    line += f", over 2^-10: {int(np.sum(values > 2.0**-10))}"
                print(line, flush=True)


# Report the largest map error at each nu
def study_map(pool):
    results = []
    for seed, scenes_of_seed in zip(MAP_SEEDS, pool.imap(map_job, MAP_SEEDS)):
        results += scenes_of_seed
        print(f"seed {seed}: {len(scenes_of_seed)} scenes imaged", flush=True)
    high = [result for result in results if result["smallest"] >= HIGH_EIGENVALUES]
    print(f"map error (dB) on {len(results)} scenes, {len(high)} with every eigenvalue at least "
          f"{HIGH_EIGENVALUES} working LSBs; shift equal to the reference in "
          f"{sum(result['shifts_equal'] for result in results)}")
    for nu in MAP_NUS:
        print(f"  nu {nu:3}: all {max(result['errors'][nu] for result in results):6.3f}, "
              f"high {max(result['errors'][nu] for result in high):6.3f}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Measure the model's accuracy on populations of scenes")
    parser.add_argument("part", choices=("eigen", "map"),
                        help="eigen: the eigensolver's accuracy rows at 6 and 8 sweeps; map: map error against nu")
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()
    with multiprocessing.Pool(arguments.jobs) as pool:
        (study_eigen if arguments.part == "eigen" else study_map)(pool)
    return 0


if __name__ == "__main__":
    sys.exit(main())
