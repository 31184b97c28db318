#!/usr/bin/env python3
# Abstract against the final layout

import argparse
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[;()]|[^\s;()]+')
COMMENT = re.compile(r'(^|\s)#.*')

# DEF sections that the check reads, and those it steps over
DEF_READ = ("PINS", "BLOCKAGES")
DEF_SKIP = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINPROPERTIES", "SLOTS", "FILLS",
            "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT", "PROPERTYDEFINITIONS", "STYLES",
            "COMPONENTMASKSHIFT")

# DEF pin options that carry nothing the abstract must match
DEF_PIN_IGNORED = ("NET", "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN")


class ParseError(Exception):
    pass


def say(text):
    print("Abstract: " + text, flush=True)


def tokenize(numbered_lines):
    tokens = []
    for line_number, line in numbered_lines:
        line = COMMENT.sub("", line)
        tokens.extend((token, line_number) for token in TOKEN.findall(line))
    return tokens


def statements(tokens):
    statement = []
    for token in tokens:
        if token[0] == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise ParseError(f"line {statement[0][1]}: statement without ';'")


def number(token):
    try:
        return float(token[0])
    except ValueError:
        raise ParseError(f"line {token[1]}: expected a number, found '{token[0]}'") from None


# rectangles and their union

def merge_intervals(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


# Cut the box into vertical strips, covered or free, and join neighbours of equal height
def strips(rects, box, want_covered):
    x_low, y_low, x_high, y_high = box
    edges = {x_low, x_high}
    for rect in rects:
        edges.update(min(max(x, x_low), x_high) for x in (rect[0], rect[2]))
    edges = sorted(edges)
    pieces = []
    for left, right in zip(edges, edges[1:]):
        covered = merge_intervals([(rect[1], rect[3]) for rect in rects
                                   if rect[0] <= left and rect[2] >= right and rect[3] > y_low and rect[1] < y_high])
        covered = [(max(low, y_low), min(high, y_high)) for low, high in covered]
        if want_covered:
            spans = covered
        else:
            spans = []
            bottom = y_low
            for low, high in covered:
                if low > bottom:
                    spans.append((bottom, low))
                bottom = max(bottom, high)
            if bottom < y_high:
                spans.append((bottom, y_high))
        pieces.extend((left, low, right, high) for low, high in spans)
    joined = []
    for piece in sorted(pieces, key=lambda p: (p[1], p[3], p[0])):
        last = joined[-1] if joined else None
        if last and last[1] == piece[1] and last[3] == piece[3] and last[2] == piece[0]:
            joined[-1] = (last[0], last[1], piece[2], last[3])
        else:
            joined.append(piece)
    return sorted(joined)


# DEF

def read_def(path):
    header, sections = [], {name: [] for name in DEF_READ}
    current, skipping, declared = None, None, {}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if skipping:
                if words[0] == "END" and len(words) > 1 and words[1] == skipping:
                    skipping = None
            elif current:
                if words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
                else:
                    sections[current].append((line_number, line))
            elif words[0] in DEF_READ:
                current = words[0]
                declared[current] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
            elif words[0] in DEF_SKIP:
                skipping = words[0]
            elif words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                header.append((line_number, line))
            elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                break
    if current or skipping:
        raise ParseError(f"{path}: section {current or skipping} has no END")

    design = {"pins": {}, "blockages": [], "dbu": None, "name": None, "die": None}
    for statement in statements(tokenize(header)):
        keyword = statement[0][0]
        if keyword == "DESIGN":
            design["name"] = statement[1][0]
        elif keyword == "UNITS":
            design["dbu"] = int(number(statement[-1]))
        elif keyword == "DIEAREA":
            values = [int(number(token)) for token in statement[1:] if token[0] not in "()"]
            if len(values) != 4:
                raise ParseError(f"line {statement[0][1]}: DIEAREA is not a rectangle of two points")
            design["die"] = (min(values[0], values[2]), min(values[1], values[3]),
                             max(values[0], values[2]), max(values[1], values[3]))
    for key in ("name", "dbu", "die"):
        if design[key] is None:
            raise ParseError(f"{path}: no {key.upper() if key != 'name' else 'DESIGN'} statement")

    for statement in statements(tokenize(sections["PINS"])):
        pin = def_pin(statement)
        design["pins"][pin["name"]] = pin
    for statement in statements(tokenize(sections["BLOCKAGES"])):
        design["blockages"].append(def_blockage(statement))

    # Hold each section to its declared count, so that a statement the parser joined or lost shows
    for section, found in (("PINS", len(design["pins"])), ("BLOCKAGES", len(design["blockages"]))):
        if section in declared and declared[section] != found:
            raise ParseError(f"{path}: {section} declares {declared[section]} entries, {found} were read")
    return design


def def_points(tokens, count, where):
    values = [token for token in tokens if token[0] not in "()"]
    if len(values) < 2 * count:
        raise ParseError(f"line {where}: expected {count} points")
    return [int(number(token)) for token in values[:2 * count]], values[2 * count:]


def orient_point(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def def_pin(statement):
    if statement[0][0] != "-" or len(statement) < 2:
        raise ParseError(f"line {statement[0][1]}: pin entry does not start with '- name'")
    name = statement[1][0].replace("\\", "")
    groups, group = [], None
    for token in statement[2:]:
        if token[0] == "+":
            group = []
            groups.append(group)
        elif group is None:
            raise ParseError(f"line {token[1]}: pin {name}: '{token[0]}' outside a '+' option")
        else:
            group.append(token)

    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    for group in groups:
        keyword = group[0][0]
        if keyword == "PORT":
            ports.append({"shapes": [], "place": None})
        elif keyword == "LAYER":
            if not ports:
                ports.append({"shapes": [], "place": None})
            layer = group[1][0]
            rest = group[2:]
            while rest and rest[0][0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rest = rest[2:]
            values, rest = def_points(rest, 2, group[0][1])
            ports[-1]["shapes"].append((layer, values))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"shapes": [], "place": None})
            values, rest = def_points(group[1:], 1, group[0][1])
            if not rest or rest[0][0] not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise ParseError(f"line {group[0][1]}: pin {name}: no orientation after {keyword}")
            ports[-1]["place"] = (values[0], values[1], rest[0][0])
        elif keyword == "DIRECTION":
            pin["direction"] = group[1][0]
        elif keyword == "USE":
            pin["use"] = group[1][0]
        elif keyword in DEF_PIN_IGNORED or keyword.startswith("ANTENNA"):
            pass
        else:
            raise ParseError(f"line {group[0][1]}: pin {name}: option {keyword} is not handled")

    for port in ports:
        if port["shapes"] and port["place"] is None:
            pin["unplaced"] = True
            continue
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            x0, y0, orient = port["place"]
            corners = [orient_point(x, y, orient) for x, y in ((x1, y1), (x2, y2))]
            xs = [x0 + x for x, _ in corners]
            ys = [y0 + y for _, y in corners]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return pin


def def_blockage(statement):
    line = statement[0][1]
    words = [token[0] for token in statement]
    if words[0] != "-" or len(words) < 2:
        raise ParseError(f"line {line}: blockage entry does not start with '- LAYER' or '- PLACEMENT'")
    if words[1] == "PLACEMENT":
        return {"layer": None, "rects": [], "line": line}
    if words[1] != "LAYER":
        raise ParseError(f"line {line}: blockage kind {words[1]} is not handled")
    if "POLYGON" in words:
        raise ParseError(f"line {line}: blockage polygons are not handled")
    rects = []
    values = [token for token in statement[3:] if token[0] not in "()"]
    for index, token in enumerate(values):
        if token[0] == "RECT":
            x1, y1, x2, y2 = (int(number(value)) for value in values[index + 1:index + 5])
            rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not rects:
        raise ParseError(f"line {line}: layer blockage without RECT")
    return {"layer": words[2], "rects": rects, "line": line}


# LEF

def read_lef(path, dbu):
    with open(path) as stream:
        tokens = tokenize(enumerate(stream, 1))
    macros = []
    index = 0

    def skip_statement(at):
        while tokens[at][0] != ";":
            at += 1
            if at >= len(tokens):
                raise ParseError(f"{path}: file ends inside a statement")
        return at + 1

    def skip_block(at, name):
        while not (tokens[at][0] == "END" and tokens[at + 1][0] == name):
            at += 1
            if at + 1 >= len(tokens):
                raise ParseError(f"{path}: no END {name}")
        return at + 2

    while index < len(tokens):
        word, line = tokens[index]
        if word == "MACRO":
            macro, index = lef_macro(tokens, index, dbu, skip_statement)
            macros.append(macro)
        elif word == "END" and tokens[index + 1][0] == "LIBRARY":
            break
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            index = skip_block(index, word)
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                      "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"):
            index = skip_statement(index)
        else:
            raise ParseError(f"{path} line {line}: statement {word} is not handled")
    if len(macros) != 1:
        raise ParseError(f"{path}: expected one MACRO, found {len(macros)}")
    return macros[0]


def lef_macro(tokens, index, dbu, skip_statement):
    name = tokens[index + 1][0]
    macro = {"name": name, "size": None, "origin": (0, 0), "pins": {}, "obstructions": []}
    index += 2
    while True:
        word, line = tokens[index]
        if word == "END":
            if tokens[index + 1][0] != name:
                raise ParseError(f"line {line}: END {tokens[index + 1][0]} inside MACRO {name}")
            index += 2
            break
        if word == "PIN":
            pin, index = lef_pin(tokens, index, dbu, skip_statement)
            macro["pins"][pin["name"]] = pin
        elif word == "OBS":
            shapes, index = lef_geometry(tokens, index + 1, dbu, "OBS")
            macro["obstructions"].extend(shapes)
        elif word == "SIZE":
            if tokens[index + 2][0] != "BY":
                raise ParseError(f"line {line}: SIZE without BY")
            macro["size"] = (round(number(tokens[index + 1]) * dbu), round(number(tokens[index + 3]) * dbu))
            index = skip_statement(index)
        elif word == "ORIGIN":
            macro["origin"] = (round(number(tokens[index + 1]) * dbu), round(number(tokens[index + 2]) * dbu))
            index = skip_statement(index)
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "FIXEDMASK", "EEQ", "SOURCE"):
            index = skip_statement(index)
        else:
            raise ParseError(f"line {line}: MACRO statement {word} is not handled")
    if macro["size"] is None:
        raise ParseError(f"MACRO {name} has no SIZE")
    return macro, index


def lef_pin(tokens, index, dbu, skip_statement):
    name = tokens[index + 1][0]
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    index += 2
    while True:
        word, line = tokens[index]
        if word == "END":
            if tokens[index + 1][0] != name:
                raise ParseError(f"line {line}: END {tokens[index + 1][0]} inside PIN {name}")
            return pin, index + 2
        if word == "PORT":
            shapes, index = lef_geometry(tokens, index + 1, dbu, f"PIN {name}")
            pin["shapes"].extend(shapes)
        elif word in ("DIRECTION", "USE"):
            pin[word.lower()] = tokens[index + 1][0]
            index = skip_statement(index)
        else:
            index = skip_statement(index)


def lef_geometry(tokens, index, dbu, owner):
    shapes = []
    layer = None
    while True:
        word, line = tokens[index]
        if word == "END":
            return shapes, index + 1
        statement = []
        while tokens[index][0] != ";":
            statement.append(tokens[index])
            index += 1
        index += 1
        if word == "LAYER":
            layer = statement[1][0]
        elif word == "RECT":
            values = statement[1:]
            if values and values[0][0] == "MASK":
                values = values[2:]
            if len(values) != 4:
                raise ParseError(f"line {line}: {owner}: RECT with {len(values)} values is not handled")
            x1, y1, x2, y2 = (round(number(token) * dbu) for token in values)
            if layer is None:
                raise ParseError(f"line {line}: {owner}: RECT before any LAYER")
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word in ("WIDTH", "CLASS"):
            pass
        else:
            raise ParseError(f"line {line}: {owner}: geometry {word} is not handled")


# comparison

def microns(value, dbu):
    return f"{value / dbu:.3f}"


def box_text(box, dbu):
    return (f"x {microns(box[0], dbu)} to {microns(box[2], dbu)}, "
            f"y {microns(box[1], dbu)} to {microns(box[3], dbu)} um")


def near(first, second, tolerance):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def sides(box, width, height, tolerance):
    found = []
    if box[0] <= tolerance:
        found.append("west")
    if box[2] >= width - tolerance:
        found.append("east")
    if box[1] <= tolerance:
        found.append("south")
    if box[3] >= height - tolerance:
        found.append("north")
    return "+".join(found) or "none"


def bounding_box(shapes):
    return (min(s[1][0] for s in shapes), min(s[1][1] for s in shapes),
            max(s[1][2] for s in shapes), max(s[1][3] for s in shapes))


def compare_pin(layout_pin, abstract_pin, die_size, tolerance, dbu):
    faults = []
    if layout_pin.get("unplaced"):
        return ["has a port without placement in the DEF"]
    if not layout_pin["shapes"] or not abstract_pin["shapes"]:
        return [f"has {len(layout_pin['shapes'])} shapes in the DEF and {len(abstract_pin['shapes'])} in the LEF"]
    for key in ("direction", "use"):
        if layout_pin[key] != abstract_pin[key]:
            faults.append(f"{key} {layout_pin[key]} in the DEF, {abstract_pin[key]} in the LEF")
    def_layers = sorted({s[0] for s in layout_pin["shapes"]})
    lef_layers = sorted({s[0] for s in abstract_pin["shapes"]})
    if def_layers != lef_layers:
        faults.append(f"layer {' '.join(def_layers)} in the DEF, {' '.join(lef_layers)} in the LEF")
    def_side = sides(bounding_box(layout_pin["shapes"]), *die_size, tolerance)
    lef_side = sides(bounding_box(abstract_pin["shapes"]), *die_size, tolerance)
    if def_side != lef_side:
        faults.append(f"side {def_side} in the DEF, {lef_side} in the LEF")

    # Pair every DEF shape with an unused LEF shape on its layer within the tolerance
    unused = list(abstract_pin["shapes"])
    for layer, box in layout_pin["shapes"]:
        match = next((shape for shape in unused if shape[0] == layer and near(shape[1], box, tolerance)), None)
        if match:
            unused.remove(match)
        else:
            same_layer = [shape[1] for shape in unused if shape[0] == layer]
            nearest = min(same_layer, key=lambda other: max(abs(a - b) for a, b in zip(other, box)), default=None)
            text = f"{layer} shape at {box_text(box, dbu)} in the DEF"
            if nearest:
                unused.remove((layer, nearest))
                faults.append(text + f", nearest LEF shape at {box_text(nearest, dbu)}")
            else:
                faults.append(text + ", no LEF shape on that layer")
    for layer, box in unused:
        faults.append(f"{layer} shape at {box_text(box, dbu)} in the LEF only")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare the block's LEF abstract with its final DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest position difference in um")
    parser.add_argument("--band-layer", default="M7")
    parser.add_argument("--closed-layers", default="M1 M2 M3 M4 M5 M6")
    args = parser.parse_args()

    # read both views
    try:
        say(f"reading {args.def_file}")
        design = read_def(args.def_file)
        dbu = design["dbu"]
        say(f"reading {args.lef}")
        macro = read_lef(args.lef, dbu)
    except (OSError, ParseError) as error:
        say(f"FAIL, cannot read the views: {error}")
        return 2
    except IndexError:
        say("FAIL, cannot read the views: a file ends inside a statement or block")
        return 2

    tolerance = round(args.tolerance * dbu)
    die = design["die"]
    die_size = (die[2] - die[0], die[3] - die[1])
    say(f"DEF design {design['name']}, {dbu} units per um, {len(design['pins'])} pins, "
        f"{len(design['blockages'])} blockages")
    say(f"LEF macro {macro['name']}, {len(macro['pins'])} pins, {len(macro['obstructions'])} obstruction shapes")
    say(f"tolerance {args.tolerance:.3f} um ({tolerance} DEF unit{'' if tolerance == 1 else 's'})")
    if tolerance < 0:
        say("FAIL, negative tolerance")
        return 2

    compared = {}
    mismatches = []

    def mismatch(subject, text):
        mismatches.append(subject)
        say(f"MISMATCH {subject}: {text}")

    # Measure both views from the die's lower left corner
    def from_corner(shapes, x, y):
        return [(layer, (b[0] + x, b[1] + y, b[2] + x, b[3] + y)) for layer, b in shapes]

    for pin in design["pins"].values():
        pin["shapes"] = from_corner(pin["shapes"], -die[0], -die[1])
    design["blockages"] = [dict(blockage, rects=[shape[1] for shape in from_corner(
        [(None, rect) for rect in blockage["rects"]], -die[0], -die[1])]) for blockage in design["blockages"]]
    for pin in macro["pins"].values():
        pin["shapes"] = from_corner(pin["shapes"], *macro["origin"])
    obstructions = from_corner(macro["obstructions"], *macro["origin"])
    die_box = (0, 0, *die_size)

    # name and size
    compared["name"] = 1
    if macro["name"] != design["name"]:
        mismatch("name", f"MACRO {macro['name']} in the LEF, DESIGN {design['name']} in the DEF")
    compared["size"] = 1
    size_text = (f"SIZE {microns(macro['size'][0], dbu)} x {microns(macro['size'][1], dbu)} um, "
                 f"DIEAREA {microns(die_size[0], dbu)} x {microns(die_size[1], dbu)} um")
    say(size_text)
    if not near(macro["size"], die_size, tolerance):
        mismatch("size", size_text)

    # pins
    def_names = set(design["pins"])
    lef_names = set(macro["pins"])
    both = sorted(def_names & lef_names)
    say(f"pins: {len(def_names)} in the DEF, {len(lef_names)} in the LEF, {len(both)} in both")
    for name in sorted(def_names - lef_names):
        mismatch(f"pin {name}", "in the DEF only")
    for name in sorted(lef_names - def_names):
        mismatch(f"pin {name}", "in the LEF only")
    side_count, layer_count, shape_count = {}, {}, 0
    for name in both:
        layout_pin = design["pins"][name]
        for fault in compare_pin(layout_pin, macro["pins"][name], die_size, tolerance, dbu):
            mismatch(f"pin {name}", fault)
        if layout_pin["shapes"]:
            side = sides(bounding_box(layout_pin["shapes"]), *die_size, tolerance)
            side_count[side] = side_count.get(side, 0) + 1
        for layer, _ in layout_pin["shapes"]:
            layer_count[layer] = layer_count.get(layer, 0) + 1
        shape_count += len(layout_pin["shapes"])
    compared["pins"] = len(def_names | lef_names)
    say("pins by side in the DEF: " + ", ".join(f"{side} {count}" for side, count in sorted(side_count.items())))
    say(f"pin shapes compared: {shape_count}, by layer " +
        ", ".join(f"{layer} {count}" for layer, count in sorted(layer_count.items())))

    # reserved bands against the gaps of the obstruction on their layer
    band_layer = args.band_layer
    band_rects = [rect for blockage in design["blockages"] if blockage["layer"] == band_layer
                  for rect in blockage["rects"]]
    bands = strips(band_rects, die_box, want_covered=True)
    layer_obstruction = [box for layer, box in obstructions if layer == band_layer]
    gaps = strips(layer_obstruction, die_box, want_covered=False)
    say(f"{band_layer} bands: {len(bands)} in the DEF's blockages, {len(gaps)} gaps in the LEF's "
        f"{band_layer} obstruction")
    if not layer_obstruction:
        mismatch(f"{band_layer} obstruction", "the LEF has no obstruction on this layer")
    unmatched_gaps = list(gaps)
    unmatched_bands = []
    for band_number, band in enumerate(bands, 1):
        match = next((gap for gap in unmatched_gaps if near(gap, band, tolerance)), None)
        if match:
            unmatched_gaps.remove(match)
            say(f"  band {band_number} at {box_text(band, dbu)}: gap matches")
        else:
            unmatched_bands.append((band_number, band))
    for band_number, band in unmatched_bands:
        overlapping = next((gap for gap in unmatched_gaps if gap[0] < band[2] and gap[2] > band[0]), None)
        if overlapping:
            unmatched_gaps.remove(overlapping)
            mismatch(f"{band_layer} band {band_number}",
                     f"{box_text(band, dbu)} in the DEF, gap at {box_text(overlapping, dbu)} in the LEF")
        else:
            mismatch(f"{band_layer} band {band_number}", f"{box_text(band, dbu)} in the DEF only")
    for gap in unmatched_gaps:
        mismatch(f"{band_layer} gap {gaps.index(gap) + 1}", f"{box_text(gap, dbu)} in the LEF only")
    compared["bands"] = len(bands) + len(unmatched_gaps)

    # layers the abstract closes over the whole die
    closed = args.closed_layers.split()
    for layer in closed:
        openings = strips([box for name, box in obstructions if name == layer], die_box, want_covered=False)
        if openings:
            mismatch(f"{layer} obstruction", f"{len(openings)} opening{'s' if len(openings) > 1 else ''}, "
                     f"the first at {box_text(openings[0], dbu)}")
    compared["closed layers"] = len(closed)
    say(f"layers held closed over the die in the LEF: {' '.join(closed)}")

    other = sorted({blockage["layer"] or "placement" for blockage in design["blockages"]} - {band_layer})
    if other:
        say(f"DEF blockages not compared (closed in the LEF or placement only): {' '.join(other)}")

    # verdict
    total = sum(compared.values())
    counts = ", ".join(f"{count} {name}" for name, count in compared.items())
    if not design["pins"] or not macro["pins"] or not bands:
        say(f"FAIL, nothing to compare: {len(design['pins'])} DEF pins, {len(macro['pins'])} LEF pins, "
            f"{len(bands)} {band_layer} bands in the DEF")
        return 2
    if mismatches:
        say(f"FAIL, {total} items compared ({counts}), {len(mismatches)} mismatches "
            f"in {len(set(mismatches))} items")
        return 1
    say(f"PASS, {total} items compared ({counts}), 0 mismatches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
