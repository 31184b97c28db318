# Mask list of a metal-only ECO

import json
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

# The ECO may change the signal layers and their vias alone. ASAP7 has no M0: its cells
# reach M1 through V0 from the LISD and LIG local interconnect, so V0 and everything under
# it belong to the base layers, as do the threshold-voltage and SDT marker layers.
ROUTING = {f"M{index}" for index in range(1, 7)} | {f"V{index}" for index in range(1, 7)}
UPPER = {"M7", "V7", "M8", "V8", "M9"}
BASE = {"well", "P_SUB", "fin", "Active", "Nselect", "Pselect", "Gate", "Dummy", "GCut", "LIG", "LISD", "V0",
        "SDT", "SLVT", "LVT", "SRAMVT", "SRAMDRC"}


def fail(text):
    print(f"Mask list: FAIL, {text}")
    sys.exit(2)


def parameter(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no {name} given")
    return value


def classify(base_name):
    if base_name in ROUTING:
        return "routing"
    if base_name in BASE:
        return "base"
    if base_name in UPPER:
        return "upper"
    return "other"


def read_layout(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def shapes_of(layout, key, flags=None):
    layer = layout.find_layer(pya.LayerInfo(*key))
    if layer is None:
        return None
    shapes = layout.top_cell().begin_shapes_rec(layer)
    if flags is not None:
        shapes.shape_flags = flags
    return shapes


def region_of(layout, key, store):
    shapes = shapes_of(layout, key)
    return pya.Region(shapes, store) if shapes is not None else pya.Region()


# Texts are not polygons, so compare them by string and place, flattening only layers
# whose cells hold any
def texts_of(layout, key):
    layer = layout.find_layer(pya.LayerInfo(*key))
    if layer is None:
        return set()
    if not any(True for cell in layout.each_cell() for _ in cell.shapes(layer).each(pya.Shapes.STexts)):
        return set()
    return {(text.string, text.x, text.y) for text in pya.Texts(shapes_of(layout, key, pya.Shapes.STexts)).each()}


# Compare every layer whose place in the sorted list falls to this part, in deep mode, which
# keeps the shapes in their cells so that a library cell is compared once, not at every instance
def compare_part(part, parts, result_file):
    old_layout = read_layout(old_gds)
    new_layout = read_layout(new_gds)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        fail(f"the database units differ ({old_layout.dbu} and {new_layout.dbu} um)")
    dbu = old_layout.dbu
    keys = sorted({(layout.get_info(layer).layer, layout.get_info(layer).datatype)
                   for layout in (old_layout, new_layout) for layer in layout.layer_indexes()})
    store = pya.DeepShapeStore()
    differences = []
    unreadable = []
    for key in keys[part::parts]:
        try:
            difference = region_of(old_layout, key, store) ^ region_of(new_layout, key, store)
            texts = len(texts_of(old_layout, key) ^ texts_of(new_layout, key))
            if not difference.is_empty() or texts:
                differences.append([*key, difference.count(), difference.area() * dbu * dbu, texts])
        except RuntimeError as error:
            unreadable.append(f"{key[0]}/{key[1]} ({error})")
    with open(result_file, "w") as stream:
        json.dump({"layers": len(keys), "compared": len(keys[part::parts]), "differences": differences,
                   "unreadable": unreadable}, stream)
    print(f"Mask list: part {part + 1} of {parts} compared {len(keys[part::parts])} layers"
          f" in {time.time() - start:.0f} s")


old_gds = parameter("old")
new_gds = parameter("new")
layer_file = parameter("layers")
report_file = parameter("report")
processes = max(1, min(int(parameter("threads", "4")), 4))
for path in (old_gds, new_gds, layer_file):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
start = time.time()

if "part" in globals():
    compare_part(*(int(value) for value in part.split("/")), parameter("result"))
    sys.exit(0)

# Name each layer and datatype from the kit's layer properties ("M2 drawing" from 20/0@1)
names = {}
try:
    for properties in ElementTree.parse(layer_file).getroot().iter("properties"):
        name = (properties.findtext("name") or "").strip()
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (properties.findtext("source") or "").strip())
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = re.sub(r"^\d+\s*/\s*\d+\s+", "", name)
except (ElementTree.ParseError, OSError) as error:
    fail(f"cannot read the layer names in {layer_file}: {error}")
if not names:
    fail(f"{layer_file} names no layer")
print(f"Mask list: {len(names)} layer names from {layer_file}")

# Share the layers out to parallel runs of this script, because deep mode works on one core
folder = os.path.dirname(os.path.abspath(report_file))
os.makedirs(folder, exist_ok=True)
klayout = shutil.which("klayout")
if klayout is None:
    fail("klayout is not on the path")
runs = []
for index in range(processes):
    result_file = os.path.join(folder, f"mask_list_part{index}.json")
    if os.path.exists(result_file):
        os.remove(result_file)
    command = [klayout, "-zz", "-rd", f"old={old_gds}", "-rd", f"new={new_gds}", "-rd", f"layers={layer_file}",
               "-rd", f"report={report_file}", "-rd", f"part={index}/{processes}", "-rd", f"result={result_file}",
               "-r", os.path.abspath(__file__)]
    runs.append((subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True), result_file))
print(f"Mask list: comparing {old_gds} and {new_gds} in {processes} parts")

# collect the parts, and fail when one stopped or they saw different files
differences = {}
unreadable = []
layer_counts = set()
compared = 0
failed = []
for index, (run, result_file) in enumerate(runs):
    output = run.communicate()[0]
    print(output, end="")
    if run.returncode != 0 or not os.path.isfile(result_file):
        failed.append(f"part {index + 1} (exit code {run.returncode})")
        continue
    with open(result_file) as stream:
        result = json.load(stream)
    os.remove(result_file)
    layer_counts.add(result["layers"])
    compared += result["compared"]
    for layer, datatype, polygons, area, texts in result["differences"]:
        differences[(layer, datatype)] = (polygons, area, texts)
    unreadable += result["unreadable"]
if failed:
    fail(f"the comparison stopped in {', '.join(failed)}")
if len(layer_counts) != 1 or compared != next(iter(layer_counts)):
    fail(f"the parts compared {compared} layers of {sorted(layer_counts)}")
print(f"Mask list: compared {compared} layers in {time.time() - start:.0f} s")

# list the layers that differ
rows = []
for key, (polygons, area, texts) in sorted(differences.items()):
    kit_name = names.get(key, "unnamed -").split(" ")
    rows.append((kit_name[0], " ".join(kit_name[1:]) or "-", f"{key[0]}/{key[1]}", classify(kit_name[0]),
                 polygons, area, texts))

lines = [f"Mask list: {old_gds} against {new_gds}",
         f"{'layer':<8} {'purpose':<10} {'gds':<7} {'class':<8} {'polygons':>9} {'area_um2':>11} {'texts':>5}"]
for row in rows:
    lines.append("{:<8} {:<10} {:<7} {:<8} {:>9} {:>11.4f} {:>5}".format(*row))
outside = [row for row in rows if row[3] != "routing"]
changed = ", ".join(f"{row[0]} {row[1]}" for row in rows)
lines.append(f"Mask list: {len(rows)} {'layer differs' if len(rows) == 1 else 'layers differ'}"
             + (f" ({changed})" if rows else ""))
if unreadable:
    lines.append(f"Mask list: FAIL, {len(unreadable)} layers cannot be compared: {', '.join(unreadable)}")
if outside:
    lines.append("Mask list: FAIL, layers outside M1 to M6 and V1 to V6 differ: "
                 + ", ".join(f"{row[0]} {row[1]} ({row[2]}, {row[3]})" for row in outside))
if not unreadable and not outside:
    lines.append("Mask list: PASS, every layer that differs lies in M1 to M6 and V1 to V6")
lines.append(f"Mask list: {time.time() - start:.0f} s")

with open(report_file, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if outside or unreadable else 0)
