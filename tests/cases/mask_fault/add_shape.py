# GDS copy with one box added on a layer

import sys

import pya

layer_number, datatype = (int(part) for part in layer.split("/"))
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
index = layout.layer(layer_number, datatype)

# Put a 0.2 um square at the middle of the die, where part of it must be new on the layer
centre = top.bbox().center()
half = round(0.1 / layout.dbu)
box = pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
drawn = pya.Region(top.begin_shapes_rec_overlapping(index, box))
new_area = (pya.Region(box) - drawn).area() * layout.dbu ** 2
if new_area == 0:
    print(f"Fault: the box at {box.to_dtype(layout.dbu)} um is already drawn on {layer}")
    sys.exit(1)
top.shapes(index).insert(box)
layout.write(target)
print(f"Fault: added {box.to_dtype(layout.dbu)} um on {layer}, {new_area:.4f} um2 of it new, in {target}")
