#!/usr/bin/env python3
"""Eigensolver model check against floating point."""

import argparse
import sys

import numpy as np

from bfe import eigen

SWEEP_COUNTS = (4, 6, 8)
CONVERGED_SWEEPS = 6

# tolerances, in working LSBs and fractions of the largest eigenvalue
LARGE_FRACTION = 2.0 ** -10
LARGE_ERROR = 2.0 ** -11
SMALL_ERROR = 32
RESIDUAL = 2.0 ** -10
SWEEP_FLOOR = 2.0 ** -12
SWEEP_FALL = 0.75
PIVOT_FLOOR = 2.0 ** -14


def to_array(matrix):
    return np.array([[complex(*entry) for entry in row] for row in matrix])


def words_from_covariance(matrix, largest):
    """Scale a Hermitian matrix so its largest diagonal entry is about largest."""
    matrix = matrix / np.max(np.real(np.diag(matrix))) * largest
    entries = [[(int(round(v.real)), int(round(v.imag))) for v in row] for row in matrix]
    return eigen.words_from_matrix(entries)


def words_from_snapshots(samples):
    """Accumulate 18-bit snapshots exactly as the accumulator does."""
    entries = [[(0, 0)] * eigen.SIZE for _ in range(eigen.SIZE)]
    for snapshot in samples:
        parts = [(int(v.real), int(v.imag)) for v in snapshot]
        for i in range(eigen.SIZE):
            for j in range(i, eigen.SIZE):
                xr_i, xi_i = parts[i]
                xr_j, xi_j = parts[j]
                term_re = (xr_i * xr_j + xi_i * xi_j) >> 14
                term_im = (xi_i * xr_j - xr_i * xi_j) >> 14
                entries[i][j] = (entries[i][j][0] + term_re, entries[i][j][1] + term_im)
    return eigen.words_from_matrix(entries)


def source_snapshots(rng, count, amplitude, snr_db):
    """One plane-wave source with random microphone phases plus white noise."""
    steering = np.exp(2j * np.pi * rng.uniform(size=eigen.SIZE))
    noise = amplitude * 10.0 ** (-snr_db / 20) / np.sqrt(2)
    samples = []
    for _ in range(count):
        signal = amplitude * np.exp(2j * np.pi * rng.uniform()) * steering
        value = signal + noise * (rng.standard_normal(eigen.SIZE) + 1j * rng.standard_normal(eigen.SIZE))
        samples.append(np.round(value.real) + 1j * np.round(value.imag))
    return samples


def build_cases():
    rng = np.random.default_rng(2024)
    cases = {}

    def wishart(snapshots):
        x = rng.standard_normal((eigen.SIZE, snapshots)) + 1j * rng.standard_normal((eigen.SIZE, snapshots))
        return x @ x.conj().T

    cases["random_a"] = words_from_covariance(wishart(40), 3e8)
    cases["random_b"] = words_from_covariance(wishart(20), 5e5)
    source = source_snapshots(rng, 256, 2.0 ** 15, 40.0)
    cases["source_40db"] = words_from_snapshots(source)
    cases["source_40db_half"] = words_from_snapshots([np.round(s.real / 2) + 1j * np.round(s.imag / 2) for s in source])
    steering = np.exp(2j * np.pi * rng.uniform(size=eigen.SIZE))
    cases["rank_one"] = words_from_covariance(np.outer(steering, steering.conj()), 1.2e9)
    noise = rng.standard_normal((eigen.SIZE, eigen.SIZE)) + 1j * rng.standard_normal((eigen.SIZE, eigen.SIZE))
    falling = np.diag(np.linspace(16.0, 1.0, eigen.SIZE)) + 0.05 * (noise + noise.conj().T)
    cases["falling_diagonal"] = words_from_covariance(falling, 2e7)
    cases["falling_small"] = words_from_covariance(falling, 3e3)
    cases["diagonal"] = words_from_covariance(np.diag(rng.uniform(1.0, 9.0, eigen.SIZE)).astype(complex), 4e6)
    cases["zero"] = [0] * eigen.WORDS_PER_BIN
    return cases


class PivotWatch:
    """Per-pivot checks: Hermitian storage, annihilation, off-diagonal norm per sweep."""

    def __init__(self, scale):
        self.scale = scale
        self.failures = []
        self.snapshots = {}
        self.sweep_start = None

    def __call__(self, sweep, index, before, after, vectors):
        if index == 0:
            self.sweep_start = off_norm(before)
        dense = to_array(after)
        if not np.array_equal(dense, dense.conj().T):
            self.failures.append(f"sweep {sweep} pivot {index}: matrix not Hermitian")
        slot_a, slot_b, exchange = eigen.PROGRAM[index]
        slot_b += eigen.HALF
        dest_p, dest_q = (slot_b, slot_a) if exchange else (slot_a, slot_b)
        old = abs(complex(*before[slot_a][slot_b]))
        new = abs(complex(*after[dest_p][dest_q]))
        limit = old / 16 + PIVOT_FLOOR * self.scale + 4
        if new > limit:
            self.failures.append(f"sweep {sweep} pivot {index}: |a_pq| {old:.0f} -> {new:.0f}")
        if index == len(eigen.PROGRAM) - 1:
            done = off_norm(after)
            if done > max(SWEEP_FALL * self.sweep_start, SWEEP_FLOOR * self.scale):
                self.failures.append(f"sweep {sweep}: off-diagonal norm {self.sweep_start:.0f} -> {done:.0f}")
            if sweep + 1 in SWEEP_COUNTS:
                self.snapshots[sweep + 1] = ([list(row) for row in after], [list(row) for row in vectors], done)


def off_norm(matrix):
    dense = to_array(matrix)
    return float(np.sqrt(np.sum(np.abs(dense) ** 2) - np.sum(np.abs(np.diag(dense)) ** 2)))


def check_case(name, words):
    amount, work = eigen.harvest(words)
    dense = to_array(work)
    reference = np.linalg.eigvalsh(dense)
    largest = max(abs(reference[0]), abs(reference[-1]), 1.0)
    scale = max(float(np.linalg.norm(dense)), 1.0)
    failures = []

    diagonal = max(entry[0] for entry in (work[k][k] for k in range(eigen.SIZE)))
    if diagonal and not (1 << 20) <= diagonal < (1 << 21):
        failures.append(f"largest diagonal {diagonal} outside [2^20, 2^21)")

    watch = PivotWatch(scale)
    eigen.solve(work, max(SWEEP_COUNTS), watch)
    failures += watch.failures[:5]

    lines = []
    for sweeps in SWEEP_COUNTS:
        final, vectors, remaining = watch.snapshots[sweeps]
        values = np.array([final[k][k][0] for k in range(eigen.SIZE)], dtype=float)
        error = np.sort(values) - reference
        large = np.abs(reference) >= LARGE_FRACTION * largest
        large_error = float(np.max(np.abs(error[large]), initial=0.0)) / largest
        small_error = float(np.max(np.abs(error[~large]), initial=0.0))
        columns = to_array(vectors) / eigen.ONE_V
        residual = 0.0
        for k in range(eigen.SIZE):
            column = columns[:, k] / max(np.linalg.norm(columns[:, k]), 1e-12)
            residual = max(residual, float(np.linalg.norm(dense @ column - values[k] * column)))
        residual /= largest
        converged = sweeps >= CONVERGED_SWEEPS
        lines.append(f"    {sweeps} sweeps: large {large_error:.1e} of max, small {small_error:4.0f} LSB, "
                     f"residual {residual:.1e}, off-diagonal {remaining / scale:.1e} of norm"
                     + ("" if converged else " (eigenvalues only)"))
        if large_error > LARGE_ERROR:
            failures.append(f"{sweeps} sweeps: large eigenvalue error {large_error:.2e}")
        if small_error > SMALL_ERROR:
            failures.append(f"{sweeps} sweeps: small eigenvalue error {small_error:.0f} LSB")
        if converged and residual > RESIDUAL:
            failures.append(f"{sweeps} sweeps: eigenvector residual {residual:.2e}")
        if converged and remaining > SWEEP_FLOOR * scale:
            failures.append(f"{sweeps} sweeps: off-diagonal norm {remaining:.0f} above the floor")
    return amount, reference, lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flip-sign", action="store_true",
                        help="rotate with the wrong sign of sin(theta), to see the check fail")
    parser.add_argument("--zero-remainder", action="store_true",
                        help="write zero into the pivot block's off-diagonal instead of its remainder")
    args = parser.parse_args()

    if args.zero_remainder:
        exact = eigen.pivot

        def zeroing(work, vectors, slot_a, slot_b, exchange, trace=None):
            exact(work, vectors, slot_a, slot_b, exchange, trace)
            work[slot_a][slot_b] = (0, 0)
            work[slot_b][slot_a] = (0, 0)

        eigen.pivot = zeroing
        print("writing zero into the pivot block's off-diagonal")

    if args.flip_sign:
        correct = eigen.coefficients

        def flipped(*arguments, **keywords):
            c, w_re, w_im = correct(*arguments, **keywords)
            return c, -w_re, -w_im

        eigen.coefficients = flipped
        print("rotating with the sign of sin(theta) flipped")

    print(f"tolerances: large eigenvalues {LARGE_ERROR:.1e} of the largest, small ones {SMALL_ERROR} LSB; "
          f"from {CONVERGED_SWEEPS} sweeps residual {RESIDUAL:.1e} of the largest and off-diagonal norm "
          f"{SWEEP_FLOOR:.1e} of the matrix norm")
    failed = []
    shifts = {}
    for name, words in build_cases().items():
        amount, reference, lines, failures = check_case(name, words)
        shifts[name] = amount
        print(f"{name}: shift {amount}, eigenvalues {reference[0]:.1f} .. {reference[-1]:.1f}")
        for line in lines:
            print(line)
        for failure in failures:
            print(f"    FAIL {failure}")
        if failures:
            failed.append(name)

    if shifts["source_40db_half"] != shifts["source_40db"] + 2:
        print(f"FAIL half-amplitude shift {shifts['source_40db_half']} is not {shifts['source_40db']} + 2")
        failed.append("source_40db_half")

    if failed:
        print(f"FAIL: {', '.join(sorted(set(failed)))}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
