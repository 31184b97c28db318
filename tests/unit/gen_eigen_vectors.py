#!/usr/bin/env python3
"""Eigensolver unit test vectors from the reference model."""

import argparse
import pathlib
import sys

import numpy as np

REPO = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPO / "model"))

from bfe import eigen  # noqa: E402
from check_eigen import source_snapshots, words_from_covariance, words_from_snapshots  # noqa: E402
from check_word_range import accumulate, bound_cases  # noqa: E402

BOUND_CASES = {"coherent": 15, "quarter_turns": 6, "half_turns": 6, "one_snapshot": 6, "corners_6": 6,
               "two_patterns": 6, "corners_per_snapshot": 6, "rounding_edge": 6, "near_zero": 6}


def build_cases():
    """(name, sweeps, words) of each case, kept short for the simulators."""
    rng = np.random.default_rng(77)
    cases = []

    x = rng.standard_normal((eigen.SIZE, 24)) + 1j * rng.standard_normal((eigen.SIZE, 24))
    cases.append(("random", 2, words_from_covariance(x @ x.conj().T, 6e8)))
    cases.append(("source_40db", 1, words_from_snapshots(source_snapshots(rng, 48, 2.0 ** 16, 40.0))))
    steering = np.exp(2j * np.pi * rng.uniform(size=eigen.SIZE))
    cases.append(("rank_one", 1, words_from_covariance(np.outer(steering, steering.conj()), 2e5)))
    noise = rng.standard_normal((eigen.SIZE, eigen.SIZE)) + 1j * rng.standard_normal((eigen.SIZE, eigen.SIZE))
    falling = np.diag(np.linspace(16.0, 1.0, eigen.SIZE)) + 0.05 * (noise + noise.conj().T)
    cases.append(("falling_small", 1, words_from_covariance(falling, 900.0)))
    cases.append(("zero", 1, [0] * eigen.WORDS_PER_BIN))
    x = rng.standard_normal((eigen.SIZE, 30)) + 1j * rng.standard_normal((eigen.SIZE, 30))
    cases.append(("random_six_sweeps", 6, words_from_covariance(x @ x.conj().T, 2.0e9)))
    cases.append(("source_six_sweeps", 6, words_from_snapshots(source_snapshots(rng, 1023, 2.0 ** 16, 40.0))))
    dim = np.diag(rng.uniform(1.0, 3.0, eigen.SIZE)) + 0.1 * (noise + noise.conj().T)
    cases.append(("dim", 2, words_from_covariance(dim.astype(complex), 3.0)))
    return cases


def build_bound_cases():
    """(name, sweeps, words) of the largest matrices that the accumulator can deliver."""
    cases = []
    for name, snapshots in bound_cases():
        if name in BOUND_CASES:
            words, _, _ = accumulate(snapshots)
            cases.append((name, BOUND_CASES[name], words))
    return cases


def expected_lines(sweeps, words):
    """Sweeps and shift, 16 eigenvalues, then eigenvector words by {slot, mic}."""
    shift, work = eigen.harvest(words)
    values, vectors, _ = eigen.solve(work, sweeps)
    lines = [f"{sweeps:08x}{shift & 0xFFFFFFFF:08x}"]
    lines += [f"{value & 0xFFFFFFFFFFFFFFFF:016x}" for value in values]
    for slot in range(eigen.SIZE):
        for mic in range(eigen.SIZE):
            re, im = vectors[mic][slot]
            lines.append(f"{re & 0xFFFFFFFF:08x}{im & 0xFFFFFFFF:08x}")
    return lines


LANE_OPERATIONS = 3000
COEFFICIENT_EDGES = [-(1 << 17), (1 << 17) - 1, -(1 << 16), 1 << 16, -1, 0, 1]
OPERAND_EDGES = [-(1 << 27), (1 << 27) - 1, -1, 0, 1]


def lane_lines():
    """Lane operations with their coefficients, operands and model results, one per line.

    The fields are flags (bit 0 column q, 1 identity coefficients, 2 swapped banks, 3 eigenvector
    banks, 4 new coefficients, 5 idle cycle before), c, w_re, w_im, C and W, then the result.
    Coefficients and operands include the ends of their ranges, which a solve never reaches.
    """
    rng = np.random.default_rng(2025)

    def pick(edges, bits):
        if rng.integers(4) == 0:
            return int(edges[rng.integers(len(edges))])
        return int(rng.integers(-(1 << (bits - 1)), 1 << (bits - 1)))

    lines = []
    remaining = 0
    coefficient = (0, 0, 0)
    identity = False
    for _ in range(LANE_OPERATIONS):
        flags = 0
        if remaining == 0:
            remaining = int(rng.integers(1, 13))
            identity = rng.integers(8) == 0
            coefficient = tuple(pick(COEFFICIENT_EDGES, 18) for _ in range(3))
            flags |= 16
        remaining -= 1
        column_q = int(rng.integers(2))
        flags |= column_q | (2 if identity else 0) | (4 * int(rng.integers(2))) | (8 * int(rng.integers(2)))
        if rng.integers(6) == 0:
            flags |= 32
        c_operand = (pick(OPERAND_EDGES, 28), pick(OPERAND_EDGES, 28))
        w_operand = (pick(OPERAND_EDGES, 28), pick(OPERAND_EDGES, 28))
        used = (1 << 16, 0, 0) if identity else coefficient
        real, imag = eigen.lane(column_q, used, c_operand, w_operand)
        fields = [flags, *coefficient, *c_operand, *w_operand, real, imag]
        lines.append("".join(f"{field & 0xFFFFFFFF:08x}" for field in fields))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=REPO / "build" / "eigen" / "vectors")
    parser.add_argument("--bound", action="store_true",
                        help="write the largest matrices that 1,023 snapshots can give instead")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    cases = build_bound_cases() if args.bound else build_cases()
    for index, (name, sweeps, words) in enumerate(cases):
        (args.out / f"words_{index}.hex").write_text("".join(f"{word:032x}\n" for word in words))
        (args.out / f"expect_{index}.hex").write_text("\n".join(expected_lines(sweeps, words)) + "\n")
        print(f"gen_eigen_vectors: case {index} {name}, {sweeps} sweeps")
    (args.out / "cases.hex").write_text(f"{len(cases):08x}\n")
    (args.out / "lane.hex").write_text("\n".join(lane_lines()) + "\n")
    print(f"gen_eigen_vectors: {LANE_OPERATIONS} lane operations")
    print(f"gen_eigen_vectors: {len(cases)} cases in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
