#!/usr/bin/env python3
# Placement density map

import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser(description="Print the standard-cell density of a placed DEF in square bins, "
                                             "without fill, decap and tap cells, and list the empty bins.")
parser.add_argument("def_file")
parser.add_argument("lefs", nargs="+")
parser.add_argument("--bin", type=float, default=10.0, help="bin side in um")
parser.add_argument("--skip", default="FILLER|DECAP|TAPCELL", help="masters left out, as a regular expression")
args = parser.parse_args()


def text_of(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# read the masters' sizes and classes
sizes = {}
blocks = set()
for lef in args.lefs:
    for name, body in re.findall(r"\nMACRO (\S+)\n(.*?)\nEND \1", text_of(lef), re.S):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"CLASS\s+BLOCK", body):
            blocks.add(name)

text = text_of(args.def_file)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
skip = re.compile(args.skip)

# Sum each cell's area into the bins it covers, and mark macros as blocked
columns = int((die[2] - die[0]) / args.bin + 0.999)
rows = int((die[3] - die[1]) / args.bin + 0.999)
cell_area = [[0.0] * columns for _ in range(rows)]
blocked = [[0.0] * columns for _ in range(rows)]
placed = 0
for name, master, x, y in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", components):
    if master not in sizes:
        sys.exit(f"Density: no size for master {master}")
    width, height = sizes[master]
    x_low = float(x) / units
    y_low = float(y) / units
    target = blocked if master in blocks else cell_area
    if master not in blocks and skip.search(master):
        continue
    placed += 1
    for row in range(max(0, int(y_low / args.bin)), min(rows, int((y_low + height) / args.bin) + 1)):
        for column in range(max(0, int(x_low / args.bin)), min(columns, int((x_low + width) / args.bin) + 1)):
            overlap_x = min(x_low + width, (column + 1) * args.bin) - max(x_low, column * args.bin)
            overlap_y = min(y_low + height, (row + 1) * args.bin) - max(y_low, row * args.bin)
            if overlap_x > 0 and overlap_y > 0:
                target[row][column] += overlap_x * overlap_y

# print the map, north at the top, in tenths of the free area of each bin
print(f"Density: {placed} cells, bins of {args.bin:.1f} um, digits give tenths of each bin's free area, "
      f"'#' a bin that a macro fills")
empty = []
for row in reversed(range(rows)):
    line = ""
    for column in range(columns):
        free = args.bin * args.bin - blocked[row][column]
        if free < 0.2 * args.bin * args.bin:
            line += "#"
            continue
        share = cell_area[row][column] / free
        line += str(min(9, int(share * 10)))
        if share < 0.25:
            empty.append((column * args.bin, row * args.bin, share))
    print(f"{row * args.bin:6.0f} {line}")
print(f"Density: {len(empty)} bins under 25% of their free area")
for x, y, share in empty:
    print(f"Density: sparse bin at x {x:.0f}, y {y:.0f} um, {100 * share:.0f}%")
