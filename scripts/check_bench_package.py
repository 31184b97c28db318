#!/usr/bin/env python3
# Bench package of a derivative against the locked one

import argparse
import json
import re
import sys

CONFIG_PACKAGE = re.compile(r"^\s*package\s+bfe_config_pkg\s*;", re.MULTILINE)
LANES_LINE = re.compile(r"^\s*localparam\s+int\s+LANES\s*=\s*(\d+)\s*;\s*$")
PIXEL_LINE = re.compile(r"^\s*localparam\s+int\s+PIXEL_CYCLES\s*=\s*(\d+)\s*;\s*$")


class CheckError(Exception):
    pass


def say(text):
    print("Bench package: " + text, flush=True)


def read_text(path, what):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"can't read {what} {path}: {error.strerror}") from None


def read_design(path):
    try:
        design = json.loads(read_text(path, "design file"))
        return design["files"], design["bench"]["files"]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path} has no usable files and bench.files ({error})") from None


# Pixel-bin cycles at a lane count: 16 cycles for each eigenvector that a lane holds
def pixel_cycles(lanes):
    return 16 * -(-16 // lanes)


# Find the configuration package that a design lists and read its lane count
def lane_count(design_path, files):
    found = [path for path in files if CONFIG_PACKAGE.search(read_text(path, "source"))]
    if len(found) != 1:
        raise CheckError(f"{design_path} lists {len(found)} files with package bfe_config_pkg, expected 1")
    values = []
    for number, line in enumerate(read_text(found[0], "configuration").splitlines(), 1):
        if re.search(r"\bLANES\b", line):
            match = LANES_LINE.match(line)
            if not match:
                raise CheckError(f"{found[0]}:{number}: can't parse the lane count: {line.strip()}")
            values.append(int(match.group(1)))
    if len(values) != 1:
        raise CheckError(f"{found[0]} sets LANES {len(values)} times, expected once")
    return found[0], values[0]


# Give the line number and value of the one PIXEL_CYCLES line of a package
def pixel_line(path, lines):
    found = []
    for number, line in enumerate(lines, 1):
        if re.search(r"\bPIXEL_CYCLES\b", line):
            match = PIXEL_LINE.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: can't parse PIXEL_CYCLES: {line.strip()}")
            found.append((number, int(match.group(1))))
    if len(found) != 1:
        raise CheckError(f"{path} sets PIXEL_CYCLES {len(found)} times, expected once")
    return found[0]


def check(args):
    failures = []

    # find the two packages from the designs' bench lists
    base_sources, base_bench = read_design(args.base)
    derived_sources, derived_bench = read_design(args.derived)
    if len(base_bench) != len(derived_bench):
        raise CheckError(f"the bench lists of {args.base} and {args.derived} differ in length")
    changed = [index for index, (old, new) in enumerate(zip(base_bench, derived_bench)) if old != new]
    if len(changed) != 1:
        raise CheckError(f"the bench lists of {args.base} and {args.derived} differ in {len(changed)} places, "
                         "expected only the package")
    locked_path = base_bench[changed[0]]
    derived_path = derived_bench[changed[0]]
    say(f"{args.derived} lists {derived_path} in place of {locked_path}, other bench files in the same order")
    if args.package:
        derived_path = args.package
        say(f"checking {derived_path} in its place")

    # read the lane counts
    base_config, base_lanes = lane_count(args.base, base_sources)
    derived_config, derived_lanes = lane_count(args.derived, derived_sources)
    say(f"L = {base_lanes} from {base_config}, L = {derived_lanes} from {derived_config}")

    # compare the packages line by line
    locked_lines = read_text(locked_path, "package").splitlines()
    derived_lines = read_text(derived_path, "package").splitlines()
    locked_number, locked_cycles = pixel_line(locked_path, locked_lines)
    derived_number, derived_cycles = pixel_line(derived_path, derived_lines)
    if len(locked_lines) != len(derived_lines) or locked_number != derived_number:
        failures.append(f"{derived_path} has {len(derived_lines)} lines with PIXEL_CYCLES on line {derived_number}, "
                        f"{locked_path} has {len(locked_lines)} with it on line {locked_number}")
    else:
        for number, (old, new) in enumerate(zip(locked_lines, derived_lines), 1):
            if number != locked_number and old != new:
                failures.append(f"line {number} differs from {locked_path}: '{new.strip()}' against '{old.strip()}'")
        say(f"{len(locked_lines) - 1} other lines compared")

    # hold each PIXEL_CYCLES to its lane count
    for path, lanes, cycles in ((locked_path, base_lanes, locked_cycles), (derived_path, derived_lanes, derived_cycles)):
        wanted = pixel_cycles(lanes)
        if cycles == wanted:
            say(f"{path}: PIXEL_CYCLES = {cycles}, 16 * ceil(16 / {lanes}) = {wanted}")
        else:
            failures.append(f"{path}: PIXEL_CYCLES = {cycles}, but 16 * ceil(16 / {lanes}) = {wanted}")

    return failures


def main():
    parser = argparse.ArgumentParser(description="Check that a derivative's bench package differs from the locked "
                                                 "one only in PIXEL_CYCLES, which must match its lane count.")
    parser.add_argument("--base", default="design.json", help="design file that lists the locked package")
    parser.add_argument("--derived", default="design_l4.json", help="design file of the derivative")
    parser.add_argument("--package", help="package to check in place of the one that --derived lists")
    args = parser.parse_args()

    try:
        failures = check(args)
    except CheckError as error:
        failures = [str(error)]
    for failure in failures:
        say("FAIL " + failure)
    if failures:
        say(f"FAIL, {len(failures)} problem(s)")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
