#!/usr/bin/env python3
"""Working word range at the largest accumulator contents."""

import argparse
import random
import sys

from bfe import eigen
from bfe import front

FULL = 1 << 17
CORNERS = ((-FULL, -FULL), (FULL - 1, -FULL), (FULL - 1, FULL - 1), (-FULL, FULL - 1))
SWEEPS = 15
SPEC_BOUND = 1 << 26
CHECKED_WIDTHS = {eigen.WORK_W: "working or eigenvector", eigen.CORDIC_W: "CORDIC", eigen.ROTATE_W: "rotation"}


class RangeWatch:
    """Largest magnitude handed to each checked wrap, and every value that a wrap changed."""

    def __init__(self):
        self.exact = eigen.wrap
        self.restart()

    def __call__(self, value, width):
        # Angles share the rotation width and wrap at a half turn on purpose, outside the rotation passes.
        checked = width in CHECKED_WIDTHS
        if width == eigen.ANGLE_W:
            checked = sys._getframe(1).f_code.co_name == "rotate_pass"
        if checked:
            self.largest[width] = max(self.largest[width], abs(value))
            if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
                self.overflows.append((width, value))
        return self.exact(value, width)

    def restart(self):
        self.largest = {width: 0 for width in CHECKED_WIDTHS}
        self.overflows = []
        self.matrix = 0

    def pivot(self, sweep, index, before, after, vectors):
        """Observer of the sweeps: largest part of the stored working matrix."""
        for row in after:
            for real, imag in row:
                self.matrix = max(self.matrix, abs(real), abs(imag))


def floor_term(left, right):
    """The accumulator term with floor instead of rounding, as before the rounding was adopted."""
    real = (left[0] * right[0] + left[1] * right[1]) >> front.TERM_SHIFT
    imag = (left[1] * right[0] - left[0] * right[1]) >> front.TERM_SHIFT
    return real, imag


def pattern(rng):
    return [CORNERS[rng.randrange(4)] for _ in range(front.NUM_MICS)]


def bound_cases():
    """(name, snapshots) of each case, at most 1,023 snapshots of full-scale or rounding-edge samples."""
    rng = random.Random(1023)
    cap = front.SNAP_CAP
    cases = [
        ("coherent", [[CORNERS[0]] * front.NUM_MICS] * cap),
        ("quarter_turns", [[CORNERS[mic % 4] for mic in range(front.NUM_MICS)]] * cap),
        ("half_turns", [[CORNERS[2 * (mic % 2)] for mic in range(front.NUM_MICS)]] * cap),
        ("one_snapshot", [[CORNERS[0]] * front.NUM_MICS]),
    ]
    for index in range(12):
        cases.append((f"corners_{index}", [pattern(rng)] * cap))
    first = pattern(rng)
    second = pattern(rng)
    cases.append(("two_patterns", [first if n % 2 else second for n in range(cap)]))
    cases.append(("corners_per_snapshot", [pattern(rng) for _ in range(cap)]))

    # samples next to the term's rounding point, where the largest shift meets the most snapshots
    above = [((91 if mic % 2 else -91), 0) for mic in range(front.NUM_MICS)]
    below = [((90 if mic % 2 else -90), 0) for mic in range(front.NUM_MICS)]
    single = [(128, 0)] + [(0, 0)] * (front.NUM_MICS - 1)
    cases.append(("rounding_edge", [above] * cap))
    cases.append(("near_zero", [below] * (cap - 1) + [single]))
    return cases


def accumulate(snapshots):
    """Words of one bin from the accumulator model, the exact sums, and whether a further snapshot is dropped."""
    accumulator = front.Accumulator()
    exact = [[0, 0] for _ in front.ENTRIES]
    for samples in snapshots:
        accumulator.add_snapshot(0, samples)
        for index, term in enumerate(front.snapshot_terms(samples)):
            exact[index][0] += term[0]
            exact[index][1] += term[1]
    capped = len(snapshots) < front.SNAP_CAP or not accumulator.add_snapshot(0, snapshots[-1])
    words = accumulator.harvest(0)
    return words, exact, capped


def check_case(name, snapshots, watch, sweeps):
    failures = []
    words, exact, capped = accumulate(snapshots)
    if not capped:
        failures.append("a snapshot beyond 1,023 was added")

    # accumulator entries against their exact sums
    entries = []
    for word in words:
        entries.extend(front.unpack_word(word))
    for index, (real, imag) in enumerate(entries):
        if (real, imag) != tuple(exact[index]):
            failures.append(f"entry {front.ENTRIES[index]} wrapped: {tuple(exact[index])} stored as {(real, imag)}")
            break
    largest_entry = max(max(abs(real), abs(imag)) for real, imag in entries)

    # harvest
    watch.restart()
    shift, work = eigen.harvest(words)
    harvest_largest = watch.largest[eigen.WORK_W]
    harvest_overflows = list(watch.overflows)

    # sweeps
    watch.restart()
    values, _, _ = eigen.solve(work, sweeps, watch.pivot)
    solve_largest = dict(watch.largest)
    solve_overflows = list(watch.overflows)
    matrix_largest = watch.matrix

    for width, value in (harvest_overflows + solve_overflows)[:5]:
        step = "harvest" if (width, value) in harvest_overflows else "sweeps"
        failures.append(f"{CHECKED_WIDTHS[width]} word of {width} bits given {value} in the {step}")
    if max(harvest_largest, matrix_largest) >= SPEC_BOUND:
        failures.append(f"working matrix entry {max(harvest_largest, matrix_largest)} reaches 2^26")

    diagonal = max(entries[front.entry_index(k, k)][0] for k in range(front.NUM_MICS))
    print(f"{name}: {len(snapshots)} snapshots, largest diagonal {diagonal}, largest entry part {largest_entry}, "
          f"shift {shift}")
    print(f"    harvest {harvest_largest}, working matrix {matrix_largest}, every 28-bit word "
          f"{solve_largest[eigen.WORK_W]}, CORDIC {solve_largest[eigen.CORDIC_W]}, "
          f"rotation {solve_largest[eigen.ROTATE_W]}, largest eigenvalue {max(values)}")
    for failure in failures:
        print(f"    FAIL {failure}")
    return harvest_largest, matrix_largest, solve_largest[eigen.WORK_W], failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sweeps", type=int, default=SWEEPS, help="Jacobi sweeps of every case")
    parser.add_argument("--floor-terms", action="store_true",
                        help="accumulate with the floor term of the earlier design, to see the check fail")
    args = parser.parse_args()

    if args.floor_terms:
        front.cross_term = floor_term
        print("accumulating with the floor term")
    watch = RangeWatch()
    eigen.wrap = watch

    limit = (1 << (eigen.WORK_W - 1)) - 1
    print(f"working words of {eigen.WORK_W} bits hold -{limit + 1} to {limit}, the specification's bound is "
          f"2^26 = {SPEC_BOUND}, {args.sweeps} sweeps")
    failed = []
    tops = [0, 0, 0]
    for name, snapshots in bound_cases():
        *largest, failures = check_case(name, snapshots, watch, args.sweeps)
        tops = [max(top, value) for top, value in zip(tops, largest)]
        if failures:
            failed.append(name)

    print(f"largest parts: {tops[0]} at harvest, {tops[1]} in the working matrix "
          f"({tops[1] / SPEC_BOUND:.3f} of 2^26), {tops[2]} in any 28-bit word ({tops[2] / (limit + 1):.3f} of 2^27)")
    if failed:
        print(f"FAIL: {', '.join(failed)}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
