#!/usr/bin/env python3
"""Assemble the ECO's DEF from the connected DEF and the routes of the changed nets."""
import argparse
import re
import sys


def sections(lines, name):
    """Return the first and last line index of a DEF section."""
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END " + name)), None)
    if start is None or end is None:
        sys.exit(f"assemble: no {name} section")
    return start, end


def net_entries(lines, start, end):
    """Map each net name to the index range of its entry."""
    entries = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            entries[name] = (first, index)
        index += 1
    return entries


def routing(text, name):
    """Return the routing statements of an entry, from its + ROUTED up to the closing semicolon."""
    position = text.find("+ ROUTED")
    if position < 0:
        sys.exit(f"assemble: {name} has no routing in the routed DEF")
    body = text[position + len("+ ROUTED"):].rstrip()
    if not body.endswith(";"):
        sys.exit(f"assemble: the entry of {name} does not end")
    body = body[:-1].rstrip()
    if re.search(r"(^|\s)\+\s", body):
        sys.exit(f"assemble: {name} has a property after its routing")
    return body


def single_cover(body, layer, piece, name):
    """Keep one of the branch's segments that lie along its lent piece.

    The router covers the lent piece from the branch's via towards both ends. With the
    piece itself back in the net, two such segments close a loop, and an extractor that
    walks the wire as a tree then loses the branch."""
    low_x, low_y, high_x, high_y = piece
    statements = re.split(r"\s+NEW\s+", body.strip())
    kept = []
    covering = 0
    for statement in statements:
        match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", statement.strip())
        if match and match.group(1) == layer:
            x1, y1 = int(match.group(2)), int(match.group(3))
            x2 = x1 if match.group(4) == "*" else int(match.group(4))
            y2 = y1 if match.group(5) == "*" else int(match.group(5))
            inside = all(low_x <= x <= high_x for x in (x1, x2)) and all(low_y <= y <= high_y for y in (y1, y2))
            if inside:
                covering += 1
                if covering > 1:
                    continue
        kept.append(statement.strip())
    if covering > 2:
        sys.exit(f"assemble: {name} covers its lent piece {covering} times")
    return "\n      NEW ".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connected", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.connected) as handle:
        lines = handle.read().split("\n")
    with open(args.routed) as handle:
        routed = handle.read().split("\n")

    # read the changed nets
    whole = []
    branches = []
    with open(args.nets) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "whole" and len(words) == 2:
                whole.append(words[1])
            elif words[0] == "branch" and len(words) == 8:
                branches.append((words[1], words[2], words[3], [int(value) for value in words[4:]]))
            else:
                sys.exit(f"assemble: cannot read the line '{line.strip()}' of {args.nets}")

    start, end = sections(routed, "NETS")
    routed_entries = net_entries(routed, start, end)
    start, end = sections(lines, "NETS")
    entries = net_entries(lines, start, end)

    def routed_text(name):
        if name not in routed_entries:
            sys.exit(f"assemble: {name} is missing from the routed DEF")
        first, last = routed_entries[name]
        return routing("\n".join(routed[first:last + 1]), name)

    # put each route after the entry's pins, or after the wiring that it keeps
    changes = {}
    for name in whole:
        if name not in entries:
            sys.exit(f"assemble: {name} is missing from the connected DEF")
        first, last = entries[name]
        text = "\n".join(lines[first:last + 1])
        if "+ ROUTED" in text:
            sys.exit(f"assemble: {name} still has wiring in the connected DEF")
        head = text.rstrip()[:-1].rstrip()
        changes[first] = (last, head + "\n      + ROUTED " + routed_text(name) + " ;")
    for branch, name, layer, piece in branches:
        if name not in entries:
            sys.exit(f"assemble: {name} is missing from the connected DEF")
        first, last = entries[name]
        text = "\n".join(lines[first:last + 1])
        if "+ ROUTED" not in text:
            sys.exit(f"assemble: {name} has no wiring to keep in the connected DEF")
        head = text.rstrip()[:-1].rstrip()
        body = single_cover(routed_text(branch), layer, piece, branch)
        changes[first] = (last, head + "\n      NEW " + body + " ;")

    # add the vias that the router defined and the connected DEF lacks
    via_start, via_end = sections(lines, "VIAS")
    known = {line.split()[1] for line in lines[via_start + 1:via_end] if line.lstrip().startswith("- ")}
    routed_start, routed_end = sections(routed, "VIAS")
    added = [line for line in routed[routed_start + 1:routed_end]
             if line.lstrip().startswith("- ") and line.split()[1] not in known]

    out = []
    index = 0
    while index < len(lines):
        if index in changes:
            last, text = changes[index]
            out.append(text)
            index = last + 1
            continue
        if index == via_start:
            out.append(f"VIAS {len(known) + len(added)} ;")
        elif index == via_end:
            out.extend(added)
            out.append(lines[index])
        else:
            out.append(lines[index])
        index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"Assemble: {len(whole)} nets routed whole, {len(branches)} branches joined to their nets, "
          f"{len(added)} vias added, wrote {args.out}")


if __name__ == "__main__":
    main()
