# Bit-exact model against the floating-point reference

import argparse
import sys

import numpy as np

import reference
import scenes
from bfe import block
from bfe import eigen

EIGENVALUE_TOLERANCE = 2**-10
MAP_TOLERANCE_DB = 0.25
MAP_RANGE_DB = 40.0
HALF_STEP = 2 * reference.MAP_UNIT
HALF_TOLERANCE_DB = 2 * MAP_TOLERANCE_DB
OFF_DIAGONAL_BOUND = 2**-12
WAVENUMBER = 9000
BIN = 5


def scene_list(rng, mic_pos):
    falling = [2.0 ** (-mic / 4) for mic in range(16)]
    return [
        ("one source, 40 dB", 1, scenes.sources(rng, mic_pos, WAVENUMBER, [(0.2, -0.1)], [0.5], 0.005, 64)),
        ("one source, 40 dB", 3, scenes.sources(rng, mic_pos, WAVENUMBER, [(-0.3, 0.2)], [0.5], 0.005, 64)),
        ("two sources", 2, scenes.sources(rng, mic_pos, WAVENUMBER, [(0.25, 0.1), (-0.35, -0.2)],
                                          [0.4, 0.25], 0.004, 48)),
        ("rank 1", 1, scenes.rank_one(rng, mic_pos, WAVENUMBER, (-0.3, 0.25), 0.99, 4)),
        ("a_qq < a_pp pivots", 2, scenes.random_field(rng, 0.9, 32, falling)),
        ("random Hermitian", 2, scenes.random_field(rng, 0.7, 24)),
        ("one source, -18 dBFS", 1, scenes.sources(rng, mic_pos, WAVENUMBER, [(0.1, 0.3)], [0.125], 0.00125, 64)),
    ]


def run_block(mic_pos, snapshots, nu, sweeps, bins):
    wavenumbers = {bin: WAVENUMBER for bin in bins}
    writes = scenes.configuration(mic_pos, wavenumbers, snapshots=len(snapshots[0]), sweeps=sweeps, nu=nu)
    spectra = []
    for bin, samples in zip(bins, snapshots):
        spectra += [(bin, word) for word in scenes.words(samples)]
    _, results = block.simulate(writes, spectra)
    return writes, results


# Largest difference in dB, each map clamped at the window below the reference peak
def map_difference(measured, expected):
    measured = reference.to_decibels(measured)
    expected = reference.to_decibels(expected)
    low = np.max(expected) - MAP_RANGE_DB
    return float(np.max(np.abs(np.maximum(measured, low) - np.maximum(expected, low))))


# Off-diagonal norm of the final matrix against its whole norm
def off_diagonal(matrix):
    entries = np.array([[complex(*entry) for entry in row] for row in matrix])
    total = np.sum(np.abs(entries) ** 2)
    return float(np.sqrt((total - np.sum(np.abs(np.diag(entries)) ** 2)) / max(total, 1.0)))


# Count the pivots after which the stored matrix is not exactly Hermitian
def hermitian_misses(snapshots, sweeps):
    accumulated = reference.cross_spectral(snapshots)
    matrix = [[(int(accumulated[i, j].real), int(accumulated[i, j].imag)) for j in range(16)] for i in range(16)]
    _, work = eigen.harvest(eigen.words_from_matrix(matrix))
    misses = 0

    def observe(sweep, index, before, after, *extra):
        nonlocal misses
        for row in range(16):
            for column in range(row, 16):
                real, imag = after[row][column]
                mirror = after[column][row]
                if mirror[0] != real or mirror[1] != eigen.wrap(-imag, eigen.WORK_W):
                    misses += 1
                    return

    eigen.solve(work, sweeps, observe)
    return misses


# Compare one bin with the reference and split the map error by unit
def compare(result, snapshots, writes, mic_pos):
    exact = reference.cross_spectral(snapshots, truncate=False)
    accumulated = reference.cross_spectral(snapshots)
    shift = reference.harvest_shift(accumulated)
    ctx = scenes.context(writes, result["bin"])

    values = np.sort(reference.eigen(exact)[0])
    fixed = np.sort(np.array(result["eigenvalues"], dtype=float) * 2.0 ** -result["shift"])
    eigen_error = float(np.max(np.abs(fixed - values)) / max(abs(values[-1]), 1.0))

    truth = reference.bin_map(exact, ctx, mic_pos, shift)
    measured = [word if word != reference.MAP_MIN else -np.inf for word in result["map"]]
    vectors = np.array([[complex(*result["vectors"][i][c]) for c in range(16)] for i in range(16)]) / 2.0**26
    solved = reference.map_levels(np.array(result["eigenvalues"]) * 2.0 ** -result["shift"], vectors, ctx,
                                  mic_pos, result["shift"])
    parts = {
        "accumulator": map_difference(reference.bin_map(accumulated, ctx, mic_pos, shift), truth),
        "eigensolver": map_difference(solved, reference.bin_map(accumulated, ctx, mic_pos, shift)),
        "imaging": map_difference(measured, solved),
    }
    return {"shift": result["shift"], "reference_shift": shift, "eigen": eigen_error,
            "map": map_difference(measured, truth), "parts": parts}


def main():
    parser = argparse.ArgumentParser(description="Hold the bit-exact model to the floating-point reference")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--sweeps", type=int, default=6)
    parser.add_argument("--inject-error", action="store_true",
                        help="silence one microphone in the model's input only, which must fail")
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    mic_pos = scenes.spiral_positions()
    failures = []

    print(f"tolerances: eigenvalues within {EIGENVALUE_TOLERANCE:.2e} of the largest, maps within "
          f"{MAP_TOLERANCE_DB} dB over {MAP_RANGE_DB:.0f} dB below the peak, off-diagonal norm below "
          f"{OFF_DIAGONAL_BOUND:.2e} after {arguments.sweeps} sweeps, Hermitian after every pivot, "
          f"halving steps {HALF_STEP} LSB within {HALF_TOLERANCE_DB} dB")
    for name, nu, snapshots in scene_list(rng, mic_pos):
        model_input = snapshots
        if arguments.inject_error:
            model_input = [[(0, 0) if mic == 5 else sample for mic, sample in enumerate(snapshot)]
                           for snapshot in snapshots]
        writes, results = run_block(mic_pos, [model_input], nu, arguments.sweeps, [BIN])
        if len(results) != 1:
            print(f"FAIL {name}: the model imaged {len(results)} bins instead of 1")
            failures.append(name)
            continue
        errors = compare(results[0], snapshots, writes, mic_pos)
        residual = off_diagonal(results[0]["matrix"])
        misses = hermitian_misses(model_input, arguments.sweeps)
        passed = (errors["eigen"] <= EIGENVALUE_TOLERANCE and errors["map"] <= MAP_TOLERANCE_DB
                  and errors["shift"] == errors["reference_shift"]
                  and residual <= OFF_DIAGONAL_BOUND and misses == 0)
        if not passed:
            failures.append(f"{name}, nu {nu}")
        parts = ", ".join(f"{unit} {value:.3f}" for unit, value in errors["parts"].items())
        print(f"{'PASS' if passed else 'FAIL'} {name:21} nu {nu}  shift {errors['shift']:3d}  "
              f"eigenvalues {errors['eigen']:.2e}  map {errors['map']:.3f} dB ({parts})  "
              f"off-diagonal {residual:.1e}  non-Hermitian pivots {misses}", flush=True)

    # halve every sample, exactly at the accumulator when the samples are multiples of 2^8
    for name, step in (("half amplitude, exact", 256), ("half amplitude", 2)):
        snapshots = scenes.sources(rng, mic_pos, WAVENUMBER, [(0.1, 0.3)], [0.5], 0.005, 32, step=step)
        halved = scenes.halve(snapshots)
        if arguments.inject_error:
            halved = scenes.halve(halved)
        for nu in (1, 4):
            _, results = run_block(mic_pos, [snapshots, halved], nu, arguments.sweeps, [BIN, BIN + 1])
            full, half = results
            steps = np.array(full["map"], dtype=np.int64) - np.array(half["map"], dtype=np.int64)
            deviation = int(np.max(np.abs(steps - HALF_STEP)))
            if step == 256:
                passed = deviation == 0
                limit = "exact"
            else:
                shifted = np.array(half["map"], dtype=np.int64) + HALF_STEP
                passed = map_difference(shifted, full["map"]) <= HALF_TOLERANCE_DB
                limit = f"{map_difference(shifted, full['map']):.3f} dB"
            passed = passed and half["shift"] == full["shift"] + 2
            if not passed:
                failures.append(f"{name}, nu {nu}")
            print(f"{'PASS' if passed else 'FAIL'} {name:21} nu {nu}  shift {full['shift']} -> {half['shift']}  "
                  f"step {HALF_STEP} +- {deviation} LSB ({limit})", flush=True)

    if failures:
        print(f"FAIL: {len(failures)} checks missed: {'; '.join(failures)}")
        return 1
    print("PASS: the model meets every tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
