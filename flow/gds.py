# GDS merge

import os
import re
import sys

import pya

platform_dir = os.environ["PLATFORM_DIR"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
cell_gds_files = os.environ["GDS_FILES"].split()
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])
top_name = os.environ["DESIGN_NAME"]

# Read the DEF with the platform's layer map. The LEF files are given by absolute path,
# because the technology file counts its own from the DEF's folder, and the vias of a DEF
# read from elsewhere are lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"GDS: read {def_file}")

# Empty the cells that the libraries' layouts replace, and the macros, keeping the vias
library = pya.Layout()
for path in cell_gds_files:
    library.read(path)
library_names = {cell.name for cell in library.each_cell()}
for cell in layout.each_cell():
    if cell.name != top_name and (cell.name in library_names or allow_empty.match(cell.name)):
        cell.clear()

# merge the cells' layouts by name
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_gds_files:
    layout.read(path, merge_options)
    print(f"GDS: merged {path}")

# keep the design's own tree alone
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# Stop on a cell that has no layout, unless its name is allowed to be empty
empty = sorted(cell.name for cell in result.each_cell()
               if cell.cell_index() != top.cell_index() and cell.bbox().empty()
               and not allow_empty.match(cell.name))
if empty:
    print(f"GDS: ERROR, {len(empty)} cells have no layout: {' '.join(empty[:20])}")
    sys.exit(1)
allowed = sorted(cell.name for cell in result.each_cell() if cell.bbox().empty())
print(f"GDS: {result.cells()} cells, left empty: {' '.join(allowed)}")

result.write(gds_file)
print(f"GDS: wrote {gds_file}")
