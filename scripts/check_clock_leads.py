#!/usr/bin/env python3
# Memory clock lead check

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Check that every memory clock pin of a memory clock report leads the "
                                             "registers' mean arrival by an amount inside the window, at both corners.")
parser.add_argument("report")
parser.add_argument("--low", type=float, default=0.0, help="smallest lead in ps")
parser.add_argument("--high", type=float, default=30.0, help="largest lead in ps")
parser.add_argument("--pins", type=int, required=True, help="memory clock pins that the report must hold")
args = parser.parse_args()

ROW = re.compile(r"^(\S+/(?:clk|rclk|wclk))\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)$")
MEAN = re.compile(r"^registers: ([-0-9.]+) ps slow, ([-0-9.]+) ps fast$")

try:
    with open(args.report) as stream:
        lines = [line.rstrip("\n") for line in stream]
except OSError as error:
    sys.exit(f"CLOCK LEADS FAIL: {error}")

# read every line, and stop on any that is not understood
rows = []
mean = None
for number, line in enumerate(lines, 1):
    if number == 1 and line.split()[:1] == ["pin"]:
        continue
    if ROW.match(line):
        pin, slow, fast, slow_lead, fast_lead = ROW.match(line).groups()
        rows.append((pin, float(slow_lead), float(fast_lead)))
    elif MEAN.match(line):
        mean = MEAN.match(line).groups()
    elif line.strip():
        sys.exit(f"CLOCK LEADS FAIL: line {number} not understood: {line}")
if mean is None:
    sys.exit("CLOCK LEADS FAIL: no registers' mean in the report")
if len(rows) != args.pins:
    sys.exit(f"CLOCK LEADS FAIL: {len(rows)} memory clock pins in the report, {args.pins} expected")

# judge each pin at both corners
print(f"Clock leads: window {args.low:.1f} to {args.high:.1f} ps, registers at {mean[0]} ps slow, {mean[1]} ps fast")
outside = 0
for pin, slow_lead, fast_lead in rows:
    inside = all(args.low <= lead <= args.high for lead in (slow_lead, fast_lead))
    outside += not inside
    print(f"{pin:60s} {slow_lead:7.1f} {fast_lead:7.1f}  {'pass' if inside else 'FAIL'}")
if outside:
    sys.exit(f"CLOCK LEADS FAIL: {outside} of {len(rows)} pins outside the window")
print(f"CLOCK LEADS PASS: {len(rows)} pins inside the window at both corners")
