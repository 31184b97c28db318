#!/usr/bin/env python3
# Damaged copy of the abstract

import argparse
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")

parser = argparse.ArgumentParser(description="Write a copy of a LEF abstract with one pin moved, one pin renamed "
                                             "and one gap of the band layer's obstruction shifted.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("expected", help="file for the subjects that the check must report")
parser.add_argument("--moved-pin", default="spec_valid")
parser.add_argument("--move", type=float, default=1.0, help="shift of the moved pin along y, in um")
parser.add_argument("--renamed-pin", default="map_tlast")
parser.add_argument("--new-name", default="map_last")
parser.add_argument("--band-layer", default="M7")
parser.add_argument("--band", type=int, default=4, help="gap to shift, counted from the west")
parser.add_argument("--shift", type=float, default=0.5, help="shift of the gap along x, in um")
parser.add_argument("--move-only", action="store_true", help="move the pin and leave the rest as it is")
args = parser.parse_args()

with open(args.source) as stream:
    lines = stream.read().split("\n")


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def fail(text):
    print("Fault: " + text)
    sys.exit(1)


# move one pin north
inside = False
moved = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", args.moved_pin]:
        inside = True
    elif words[:2] == ["END", args.moved_pin]:
        inside = False
    elif inside and RECT.match(line):
        head, x1, y1, x2, y2, tail = RECT.match(line).groups()
        lines[index] = f"{head}{x1} {number(float(y1) + args.move)} {x2} {number(float(y2) + args.move)}{tail}"
        moved += 1
if not moved:
    fail(f"pin {args.moved_pin} has no RECT in {args.source}")
print(f"Fault: pin {args.moved_pin} moved {args.move:.3f} um north")
if args.move_only:
    with open(args.target, "w") as stream:
        stream.write("\n".join(lines))
    with open(args.expected, "w") as stream:
        stream.write(f"pin {args.moved_pin}\n")
    print(f"Fault: wrote {args.target}")
    sys.exit(0)

# rename another pin
renamed = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] in (["PIN", args.renamed_pin], ["END", args.renamed_pin]):
        lines[index] = line.replace(args.renamed_pin, args.new_name)
        renamed += 1
if renamed != 2:
    fail(f"pin {args.renamed_pin} not found in {args.source}")
print(f"Fault: pin {args.renamed_pin} renamed {args.new_name}")

# Shift one gap of the band layer's obstruction east, by moving the edges of the two shapes beside it
obstruction = next((index for index, line in enumerate(lines) if line.split() == ["OBS"]), None)
if obstruction is None:
    fail(f"no OBS in {args.source}")
shapes = []
layer = None
for index in range(obstruction + 1, len(lines)):
    words = lines[index].split()
    if words[:1] == ["END"]:
        break
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif layer == args.band_layer and RECT.match(lines[index]):
        shapes.append((float(RECT.match(lines[index]).group(2)), index))
shapes.sort()
if args.band < 1 or args.band >= len(shapes):
    fail(f"{args.band_layer} obstruction has {len(shapes)} shapes, so gap {args.band} does not exist")
for position, field in ((args.band - 1, 3), (args.band, 1)):
    index = shapes[position][1]
    parts = list(RECT.match(lines[index]).groups())
    parts[field] = number(float(parts[field]) + args.shift)
    lines[index] = f"{parts[0]}{' '.join(parts[1:5])}{parts[5]}"
print(f"Fault: {args.band_layer} gap {args.band} shifted {args.shift:.3f} um east")

with open(args.target, "w") as stream:
    stream.write("\n".join(lines))
with open(args.expected, "w") as stream:
    subjects = [f"pin {args.moved_pin}", f"pin {args.renamed_pin}", f"pin {args.new_name}",
                f"{args.band_layer} band {args.band}"]
    stream.write("\n".join(subjects) + "\n")
print(f"Fault: wrote {args.target}")
