#!/usr/bin/env python3
# Cell count by threshold flavour

import argparse
import fnmatch
import os
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

# Physical cells without logic; the count covers logic cells alone
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def count(path, apart):
    counts = {name: 0 for name in FLAVOURS.values()}
    set_apart = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    other = {}
    with open(path, errors="replace") as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if PHYSICAL.match(master):
                physical += 1
            elif flavour:
                counts[FLAVOURS[flavour.group(1)]] += 1
                if apart and fnmatch.fnmatchcase(match.group(2).lstrip("\\"), apart):
                    set_apart[FLAVOURS[flavour.group(1)]] += 1
            else:
                other[master] = other.get(master, 0) + 1
    return counts, set_apart, physical, other


def main():
    parser = argparse.ArgumentParser(description="Count the cells of netlists by threshold flavour")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    parser.add_argument("--apart", metavar="PATTERN",
                        help="also give the shares without the instances whose names match PATTERN")
    arguments = parser.parse_args()

    failed = 0
    print(f"slvt: SLVT share of logic cells, at most {arguments.max_slvt_pct:g}%")
    for path in arguments.netlists:
        if not os.path.isfile(path):
            print(f"slvt: {path}: FAIL, the netlist is missing")
            failed += 1
            continue
        counts, set_apart, physical, other = count(path, arguments.apart)
        total = sum(counts.values())
        if total == 0:
            print(f"slvt: {path}: FAIL, no cell of a known flavour")
            failed += 1
            continue
        print(f"slvt: {path}")
        print(f"  {'flavour':8s} {'cells':>7s} {'share':>7s}")
        for name in ("LVT", "RVT", "SLVT"):
            print(f"  {name:8s} {counts[name]:7d} {100 * counts[name] / total:6.1f}%")
        print(f"  {'total':8s} {total:7d}")
        print(f"  not counted: {physical} tap and fill cells, "
              + (", ".join(f"{number} {master}" for master, number in sorted(other.items())) or "no others"))
        share = 100 * counts["SLVT"] / total
        apart_total = sum(set_apart.values())
        if apart_total:
            rest = total - apart_total
            rest_share = 100 * (counts["SLVT"] - set_apart["SLVT"]) / rest if rest else 0.0
            print(f"  set apart: {apart_total} cells named {arguments.apart} ("
                  + ", ".join(f"{set_apart[name]} {name}" for name in ("LVT", "RVT", "SLVT") if set_apart[name])
                  + f"), SLVT {share:.1f}% with them and {rest_share:.1f}% without them")
            # Judge the larger share, so that cells set apart never help the figure
            share = max(share, rest_share)
        elif arguments.apart:
            print(f"  set apart: no cell named {arguments.apart}")
        if share <= arguments.max_slvt_pct:
            print(f"slvt: {path}: pass, {share:.1f}% SLVT")
        else:
            print(f"slvt: {path}: FAIL, {share:.1f}% SLVT, over {arguments.max_slvt_pct:g}%")
            failed += 1

    if failed:
        print(f"slvt: FAIL: {failed} of {len(arguments.netlists)} netlists")
        return 1
    print("slvt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
