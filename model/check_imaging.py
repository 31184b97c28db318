#!/usr/bin/env python3
"""Hold the bit-exact imager model to the floating-point map."""

import argparse
import math
import sys

import numpy as np

from bfe import imaging

DB_PER_LSB = 10.0 * math.log10(2.0) / 2 ** 16
TOLERANCE_BASE = 64
TOLERANCE_PER_NU = 6
NUS = (1, 2, 8, 32, 128, 255)

SCENES = {
    "two sources, 30 dB": ([(0.30, -0.20, 1.0), (-0.40, 0.50, 0.5)], 30.0),
    "one source, 60 dB": ([(0.10, 0.25, 1.0)], 60.0),
    "three sources, 10 dB": ([(0.30, -0.20, 1.0), (-0.40, 0.50, 0.7), (0.60, 0.60, 0.3)], 10.0),
    "rank one": ([(0.20, 0.10, 1.0)], None),
}


def mic_layout():
    """Sixteen microphones on a spiral, in position units."""
    positions = []
    for mic in range(imaging.NUM_MICS):
        radius = 2000 + 14000 * ((mic + 0.5) / imaging.NUM_MICS) ** 0.7
        angle = 2.4 * mic
        positions.append((int(radius * math.cos(angle)), int(radius * math.sin(angle))))
    return positions


def scene(seed, sources, snr_db, mic_pos, wavenumber, snapshots=64):
    """Eigen-decompose a simulated cross-spectral matrix at working scale.

    Returns (eigenvalues, V, shift) in the eigensolver's output formats, with
    the slots shuffled and each eigenvector given a random phase.
    """
    rng = np.random.default_rng(seed)
    mics = np.array(mic_pos, dtype=float)
    matrix = np.zeros((imaging.NUM_MICS, imaging.NUM_MICS), dtype=complex)
    for _ in range(snapshots):
        sample = np.zeros(imaging.NUM_MICS, dtype=complex)
        for u, v, amplitude in sources:
            signal = amplitude * (rng.normal() + 1j * rng.normal()) / math.sqrt(2.0)
            turns = wavenumber * (mics[:, 0] * u + mics[:, 1] * v) * 2.0 ** 15 / 2.0 ** 39
            sample += signal * np.exp(-2j * math.pi * turns)
        if snr_db is not None:
            noise = rng.normal(size=imaging.NUM_MICS) + 1j * rng.normal(size=imaging.NUM_MICS)
            sample += 10.0 ** (-snr_db / 20.0) * noise / math.sqrt(2.0)
        matrix += np.outer(sample, sample.conj())
    largest = max(matrix.diagonal().real)
    shift = math.floor(20.0 - math.log2(largest))
    values, vectors = np.linalg.eigh(matrix * 2.0 ** shift)
    order = rng.permutation(imaging.NUM_MICS)
    values = values[order]
    vectors = vectors[:, order] * np.exp(1j * rng.uniform(0.0, 2.0 * math.pi, imaging.NUM_MICS))
    eigenvalues = [int(round(value)) for value in values]
    table = [[(int(round(vectors[mic, slot].real * 2 ** 26)), int(round(vectors[mic, slot].imag * 2 ** 26)))
              for slot in range(imaging.NUM_MICS)] for mic in range(imaging.NUM_MICS)]
    return eigenvalues, table, shift


def grid(shift, nu, width=20, height=14):
    return {"bin": 3, "shift": shift, "nu": nu, "sweeps": 6, "width": width, "height": height,
            "u0": -30000, "v0": -30000, "du": 60000 // width, "dv": 60000 // height,
            "wavenumber": 3072}


def tolerance(exact, nu):
    """Allowed error of each pixel in map-word LSBs.

    The error of s is about constant in absolute terms, so its share grows
    as s falls below its peak, and the map word multiplies it by nu.
    """
    level_db = (exact.max() - exact) / nu * DB_PER_LSB
    return TOLERANCE_BASE + TOLERANCE_PER_NU * nu * 10.0 ** (level_db / 20.0)


def compare(eigenvalues, table, ctx, mic_pos, bad):
    """Largest ratio of error to tolerance, and the largest error in dB."""
    fixed_table = table
    if bad:
        fixed_table = [list(row) for row in table]
        top = max(range(imaging.NUM_MICS), key=lambda slot: eigenvalues[slot])
        re, im = fixed_table[0][top]
        fixed_table[0][top] = (-re, -im)
    fixed = np.array([imaging.signed_word(word)
                      for word in imaging.bin_map(eigenvalues, fixed_table, ctx, mic_pos, 2)], dtype=float)
    exact = np.array(imaging.bin_map_float(eigenvalues, table, ctx, mic_pos))
    error = np.abs(fixed - exact)
    return (error / tolerance(exact, ctx["nu"])).max(), error.max() * DB_PER_LSB


def check_level(eigenvalues, table, ctx, mic_pos):
    """A bin whose samples are half as large gives words exactly 2^17 lower."""
    base = imaging.bin_map(eigenvalues, table, ctx, mic_pos, 2)
    halved = imaging.bin_map(eigenvalues, table, dict(ctx, shift=ctx["shift"] + 2), mic_pos, 2)
    return all(imaging.signed_word(a) - imaging.signed_word(b) == 2 ** 17 for a, b in zip(base, halved))


def check_floor(table, ctx, mic_pos):
    """Eigenvalues at or below the floor give the most negative word everywhere."""
    values = [16, 0, -5, 3] * 4
    return all(word == 0x80000000 for word in imaging.bin_map(values, table, ctx, mic_pos, 3))


def lane_difference(eigenvalues, table, ctx, mic_pos, bad):
    """Largest difference in map-word LSBs between the maps at every lane count and at two lanes.

    The lanes only share out the eigenvector slots, and their sums add exactly, so the maps must
    not depend on the lane count. With bad, the four-lane split holds one slot a lane too few.
    """
    maps = {}
    for lanes in (2, 3, 4):
        split = imaging.eigs_per_lane
        if bad and lanes == 4:
            imaging.eigs_per_lane = lambda count: split(count) - 1
        try:
            maps[lanes] = [imaging.signed_word(word)
                           for word in imaging.bin_map(eigenvalues, table, ctx, mic_pos, lanes)]
        finally:
            imaging.eigs_per_lane = split
    return {lanes: max(abs(a - b) for a, b in zip(maps[lanes], maps[2])) for lanes in (3, 4)}


def full_scale(mic_pos):
    """A bin in which every projection saturates, so the lane sums reach the top of their total."""
    top = 2 ** 27 - 1
    ctx = dict(grid(0, 1, 3, 2), u0=0, v0=0, du=0, dv=0, wavenumber=0)
    return [top] * imaging.NUM_MICS, [[(top, top)] * imaging.NUM_MICS] * imaging.NUM_MICS, ctx


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad", action="store_true",
                        help="negate one element of the strongest eigenvector in the bit-exact input")
    parser.add_argument("--bad-lanes", action="store_true",
                        help="give the four-lane model one eigenvector slot a lane too few")
    args = parser.parse_args()

    mic_pos = mic_layout()
    failures = 0
    print(f"tolerance: |error| <= {TOLERANCE_BASE} + {TOLERANCE_PER_NU} nu 10^(L/20) LSB, "
          f"L = dB of s below its peak")
    for name, (sources, snr_db) in SCENES.items():
        for seed in (1, 2):
            eigenvalues, table, shift = scene(seed, sources, snr_db, mic_pos, 3072)
            for nu in NUS:
                ctx = grid(shift, nu)
                ratio, largest_db = compare(eigenvalues, table, ctx, mic_pos, args.bad)
                passed = ratio <= 1.0
                failures += not passed
                print(f"{name}, seed {seed}, nu {nu}: error/tolerance {ratio:.2f}, "
                      f"largest error {largest_db:.4f} dB {'ok' if passed else 'FAIL'}")

    eigenvalues, table, shift = scene(7, *SCENES["two sources, 30 dB"], mic_pos, 3072)
    for nu in (1, 5, 255):
        passed = check_level(eigenvalues, table, grid(shift, nu, 6, 4), mic_pos)
        failures += not passed
        print(f"level shift, nu {nu}: {'ok' if passed else 'FAIL'}")
    passed = check_floor(table, grid(shift, 3, 6, 4), mic_pos)
    failures += not passed
    print(f"eigenvalue floor: {'ok' if passed else 'FAIL'}")

    cases = []
    for name, (sources, snr_db) in SCENES.items():
        eigenvalues, table, shift = scene(3, sources, snr_db, mic_pos, 3072)
        cases.append((name, eigenvalues, table, grid(shift, 2, 8, 5)))
    cases.append(("full scale", *full_scale(mic_pos)))
    for name, eigenvalues, table, ctx in cases:
        differences = lane_difference(eigenvalues, table, ctx, mic_pos, args.bad_lanes)
        passed = not any(differences.values())
        failures += not passed
        if passed:
            print(f"lane count, {name}: maps at L = 2, 3 and 4 identical ok")
        for lanes, largest in differences.items():
            if largest:
                print(f"lane count, {name}: map at L = {lanes} differs from L = 2 by up to {largest} LSB "
                      f"({largest * DB_PER_LSB:.4f} dB) FAIL")

    print("PASS" if failures == 0 else f"FAIL ({failures} checks)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
