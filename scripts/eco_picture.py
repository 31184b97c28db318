# Layout picture with the spare cells of an ECO marked

import pya

USED_COLOR = pya.QColor(255, 230, 0)
INTACT_COLOR = pya.QColor(0, 215, 255)
TOUCHED_COLOR = pya.QColor(255, 120, 0)
TEXT_COLOR = pya.QColor(255, 255, 255)
LEGEND_HEIGHT = 30
ECO_LEGEND_HEIGHT = 24

# read the layout and the die from the key of the small picture
die = None
layout_def = None
with open(key) as stream:
    for line in stream:
        kind, label, *values = line.rstrip("\n").split("\t")
        if kind == "die":
            die = [float(value) for value in values]
        elif kind == "layout":
            layout_def = label
if None in (die, layout_def):
    raise RuntimeError(f"{key} gives no layout or die")

# spare cells by group, with their boxes in um
groups = {}
cells = {}
with open(spares) as stream:
    for line in stream:
        group, name, master, *values = line.rstrip("\n").split("\t")
        box = [float(value) for value in values]
        groups.setdefault(group, []).append(name)
        cells[name] = (group, master, box)
if not groups:
    raise RuntimeError(f"{spares} lists no spare cell")

# Read the ECO's list, and stop on a cell that the layout does not hold
with open(used) as stream:
    header = stream.readline().split()
    if header != ["instance", "master", "group", "distance_um"]:
        raise RuntimeError(f"{used} lacks the header 'instance master group distance_um'")
    used_cells = {line.split()[0] for line in stream if line.strip()}
missing = sorted(name for name in used_cells if name not in cells)
if missing:
    raise RuntimeError(f"{used} names cells that {spares} lacks: {' '.join(missing[:4])}")
touched = {cells[name][0] for name in used_cells}
left = len(cells) - len(used_cells)
print(f"Picture: {len(used_cells)} used spare cells in {len(touched)} of {len(groups)} groups, {left} cells left")

# Draw on the small picture and add a strip below its legend for the marks
small = pya.QImage(source)
if small.isNull():
    raise RuntimeError("cannot read " + source)
height = small.height() - LEGEND_HEIGHT
picture = pya.QImage(small.width(), small.height() + ECO_LEGEND_HEIGHT, pya.QImage_Format.Format_RGB32)
picture.fill(pya.QColor(0, 0, 0))
painter = pya.QPainter(picture)
painter.setRenderHint(pya.QPainter_RenderHint.Antialiasing, True)
painter.setRenderHint(pya.QPainter_RenderHint.TextAntialiasing, True)
painter.drawImage(pya.QPointF(0, 0), small)
scale_x = picture.width() / (die[2] - die[0])
scale_y = height / (die[3] - die[1])


def pen(color, width):
    chosen = pya.QPen(color)
    chosen.setWidthF(width)
    return chosen


def point(x, y):
    return pya.QPointF((x - die[0]) * scale_x, (die[3] - y) * scale_y)


def area_of(boxes, margin):
    corner = point(min(box[0] for box in boxes), max(box[3] for box in boxes))
    far = point(max(box[2] for box in boxes), min(box[1] for box in boxes))
    area = pya.QRectF(corner, far)
    grow_x = max(0.0, margin - area.width / 2)
    grow_y = max(0.0, margin - area.height / 2)
    return area.adjusted(-grow_x, -grow_y, grow_x, grow_y)


# Outline each group at least 6 pixels wide, because a group spans only two rows
group_areas = {group: area_of([cells[name][2] for name in names], 3.0) for group, names in groups.items()}
painter.setBrush(pya.QBrush())
for group, area in group_areas.items():
    painter.setPen(pen(TOUCHED_COLOR if group in touched else INTACT_COLOR, 2.0 if group in touched else 1.5))
    painter.drawRect(area)

# fill each used cell, at least 3 pixels wide
for name in used_cells:
    painter.fillRect(area_of([cells[name][2]], 1.5), USED_COLOR)

# Give the cells left beside each group that the ECO took cells from, on the first side
# where the label covers no group and no other label
label_font = pya.QFont("DejaVu Sans Condensed")
label_font.setPixelSize(10)
label_font.setBold(True)
painter.setFont(label_font)
label_metrics = pya.QFontMetrics(label_font)
taken = list(group_areas.values())
for group in sorted(touched):
    area = group_areas[group]
    text = f"{len(set(groups[group]) - used_cells)} left"
    width = label_metrics.horizontalAdvance(text) + 4
    sides = [pya.QRectF(area.right + 3, area.center().y - 7, width, 14),
             pya.QRectF(area.left - 3 - width, area.center().y - 7, width, 14),
             pya.QRectF(area.center().x - width / 2, area.top - 16, width, 14),
             pya.QRectF(area.center().x - width / 2, area.bottom + 2, width, 14)]
    label = next((side for side in sides if not any(side.intersects(other) for other in taken)), sides[0])
    taken.append(label)
    painter.fillRect(label, pya.QColor(0, 0, 0))
    painter.setPen(TOUCHED_COLOR)
    painter.drawText(label, pya.Qt_AlignmentFlag.AlignCenter.to_i(), text)

# legend of the marks
top = small.height() + 4
text_font = pya.QFont("DejaVu Sans Condensed")
text_font.setPixelSize(12)
painter.setFont(text_font)
metrics = pya.QFontMetrics(text_font)
x = 8
for text, color, filled in (
        (f"{len(used_cells)} spare cells used by the ECO", USED_COLOR, True),
        (f"{len(touched)} groups with cells used", TOUCHED_COLOR, False),
        (f"{len(groups) - len(touched)} groups untouched", INTACT_COLOR, False)):
    painter.setPen(pen(color, 1.5))
    painter.setBrush(pya.QBrush(color) if filled else pya.QBrush())
    painter.drawRect(pya.QRectF(x, top, 22, 14) if not filled else pya.QRectF(x + 7, top + 3, 8, 8))
    painter.setPen(TEXT_COLOR)
    painter.drawText(pya.QPointF(x + 28, top + 12), text)
    x += 28 + metrics.horizontalAdvance(text) + 24
left_text = f"Release {release}: {left} of {len(cells)} spare cells left"
painter.drawText(pya.QPointF(picture.width() - 8 - metrics.horizontalAdvance(left_text), top + 12), left_text)
painter.end()

indexed = picture.convertToFormat(pya.QImage_Format.Format_Indexed8,
                                  pya.Qt_QFlags_ImageConversionFlag(pya.Qt_ImageConversionFlag.ThresholdDither))
indexed.setText("Description", f"Generated by make eco-picture from {layout_def} and {used}")
if not indexed.save(target):
    raise RuntimeError("cannot write " + target)
print(f"Picture: wrote {target}, {indexed.width()} x {indexed.height()} pixels")
