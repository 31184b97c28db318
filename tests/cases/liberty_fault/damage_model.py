#!/usr/bin/env python3
# Timing model with one arc scaled or removed

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
DELAY_TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def depth_change(line):
    return line.count("{") - line.count("}")


# Timing groups of one pin group, as (first line, line after the group, timing type)
def timing_groups(lines, start, end):
    groups = []
    index = start + 1
    while index < end:
        if lines[index].strip().startswith("timing()"):
            depth = 0
            first = index
            while True:
                depth += depth_change(lines[index])
                index += 1
                if depth == 0:
                    break
            types = [match.group(1) for line in lines[first:index] if (match := TIMING_TYPE.match(line))]
            kind = types[0] if types else "combinational"
            groups.append((first, index, kind))
        else:
            index += 1
    return groups


# Scale every number between the quotes of one line of a table
def scale_line(line, factor):
    quote = line.index('"')
    return line[:quote] + NUMBER.sub(lambda match: f"{float(match.group(0)) * factor:.4f}", line[quote:])


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty timing model with one pin's arcs damaged")
    parser.add_argument("model")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True, help="pin whose timing groups are changed")
    parser.add_argument("--timing-type", required=True, help="timing_type of the groups to change")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--scale", type=float, help="factor for the groups' cell_rise and cell_fall tables")
    action.add_argument("--remove", action="store_true", help="leave the groups out")
    arguments = parser.parse_args()

    with open(arguments.model) as source:
        lines = source.read().split("\n")

    # find the pin group
    start = next((index for index, line in enumerate(lines)
                  if (match := PIN.match(line)) and match.group(1) == arguments.pin), None)
    if start is None:
        print(f"liberty fault: no pin {arguments.pin} in {arguments.model}")
        return 1
    depth = 0
    end = start
    while True:
        depth += depth_change(lines[end])
        end += 1
        if depth == 0:
            break

    chosen = [group for group in timing_groups(lines, start, end) if group[2] == arguments.timing_type]
    if not chosen:
        print(f"liberty fault: pin {arguments.pin} has no {arguments.timing_type} arc")
        return 1

    # Change the chosen groups from the last, so that earlier line numbers stay valid
    changed = 0
    for first, last, _ in reversed(chosen):
        if arguments.remove:
            del lines[first:last]
            continue
        in_table = False
        for index in range(first, last):
            if DELAY_TABLE.match(lines[index]):
                in_table = True
            elif in_table and lines[index].strip() == "}":
                in_table = False
            elif in_table and '"' in lines[index]:
                lines[index] = scale_line(lines[index], arguments.scale)
                changed += 1

    with open(arguments.out, "w") as target:
        target.write("\n".join(lines))
    if arguments.remove:
        print(f"liberty fault: removed {len(chosen)} {arguments.timing_type} arcs of {arguments.pin}")
    else:
        print(f"liberty fault: scaled {len(chosen)} {arguments.timing_type} arcs of {arguments.pin} by "
              f"{arguments.scale:g}, {changed} table lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
