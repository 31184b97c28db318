# Small layout picture with its key

import pya

COLORS = {
    "accumulator": (62, 118, 214),
    "working": (232, 132, 38),
    "eigenvector": (205, 66, 66),
    "lane": (58, 165, 84),
}
BAND_COLOR = pya.QColor(255, 80, 230)
TEXT_COLOR = pya.QColor(255, 255, 255)
LEGEND_HEIGHT = 30

# read the key
die = None
core = None
layout_def = None
macros = []
bands = []
with open(key) as stream:
    for line in stream:
        kind, label, *values = line.rstrip("\n").split("\t")
        box = [float(value) for value in values]
        if kind == "die":
            die = box
        elif kind == "core":
            core = box
        elif kind == "layout":
            layout_def = label
        elif kind == "band":
            bands.append(box)
        elif kind in COLORS:
            macros.append((kind, label, box))
        else:
            raise RuntimeError(f"unknown entry {kind} in {key}")
if None in (die, core, layout_def) or not macros or not bands:
    raise RuntimeError(f"{key} lacks the layout, die, core, macros or bands")
print(f"Picture: {len(macros)} macros and {len(bands)} bands from {key}")

# scale the layout to the given width and leave a strip below it for the legend
layout = pya.QImage(source).scaledToWidth(int(width), pya.Qt_TransformationMode.SmoothTransformation)
if layout.isNull():
    raise RuntimeError("cannot read " + source)
scale_x = layout.width() / (die[2] - die[0])
scale_y = layout.height() / (die[3] - die[1])
picture = pya.QImage(layout.width(), layout.height() + LEGEND_HEIGHT, pya.QImage_Format.Format_RGB32)
picture.fill(pya.QColor(0, 0, 0))
painter = pya.QPainter(picture)
painter.setRenderHint(pya.QPainter_RenderHint.Antialiasing, True)
painter.setRenderHint(pya.QPainter_RenderHint.TextAntialiasing, True)
painter.drawImage(pya.QPointF(0, 0), layout)


def rect(box):
    left = (box[0] - die[0]) * scale_x
    top = (die[3] - box[3]) * scale_y
    return pya.QRectF(left, top, (box[2] - box[0]) * scale_x, (box[3] - box[1]) * scale_y)


def pen(color, width, style=pya.Qt_PenStyle.SolidLine):
    chosen = pya.QPen(color)
    chosen.setWidthF(width)
    chosen.setStyle(style)
    return chosen


def font(size, bold=False):
    chosen = pya.QFont("DejaVu Sans Condensed")
    chosen.setPixelSize(size)
    chosen.setBold(bold)
    return chosen


# Write a label along the longer side of its box, on one line or two, in the largest size
# up to 13 pixels that fits
def label_box(area, text):
    vertical = area.height > area.width
    length = (area.height if vertical else area.width) - 6
    breadth = (area.width if vertical else area.height) - 4
    words = text.split()
    layouts = [[text]] + [[" ".join(words[:cut]), " ".join(words[cut:])] for cut in range(1, len(words))]
    for size in range(13, 7, -1):
        metrics = pya.QFontMetrics(font(size, True))
        lines = next((lines for lines in layouts
                      if max(metrics.horizontalAdvance(line) for line in lines) <= length
                      and len(lines) * metrics.lineSpacing() <= breadth), None)
        if lines:
            break
    else:
        lines = layouts[0]
    painter.save()
    painter.setFont(font(size, True))
    painter.setPen(TEXT_COLOR)
    painter.translate(area.center())
    if vertical:
        painter.rotate(-90)
        length, breadth = area.height, area.width
    else:
        length, breadth = area.width, area.height
    painter.drawText(pya.QRectF(-length / 2, -breadth / 2, length, breadth),
                     pya.Qt_AlignmentFlag.AlignCenter.to_i(), "\n".join(lines))
    painter.restore()


# outline the core
painter.setPen(pen(pya.QColor(150, 150, 150), 1))
painter.setBrush(pya.QBrush())
painter.drawRect(rect(core))

# fill and name the macros
for kind, label, box in macros:
    red, green, blue = COLORS[kind]
    painter.setPen(pen(pya.QColor(red // 2, green // 2, blue // 2), 1))
    painter.setBrush(pya.QBrush(pya.QColor(red, green, blue)))
    painter.drawRect(rect(box))
    label_box(rect(box), label)

# Draw the bands as outlines over everything, so that the cells and macros stay visible
band_pen = pen(BAND_COLOR, 1.5, pya.Qt_PenStyle.DashLine)
painter.setPen(band_pen)
painter.setBrush(pya.QBrush())
for box in bands:
    painter.drawRect(rect(box).adjusted(0.75, 0.75, -0.75, -0.75))

# legend
top = layout.height() + 8
metrics = pya.QFontMetrics(font(12))
painter.setFont(font(12))
x = 8
for text, swatch_pen, swatch_brush in (
        ("Standard cells, without fill, decap and taps", pen(pya.QColor(150, 150, 150), 1),
         pya.QBrush(pya.QColor(128, 128, 128))),
        ("M7 bands reserved for the top", band_pen, pya.QBrush())):
    painter.setPen(swatch_pen)
    painter.setBrush(swatch_brush)
    painter.drawRect(pya.QRectF(x, top, 22, 14))
    painter.setPen(TEXT_COLOR)
    painter.drawText(pya.QPointF(x + 28, top + 12), text)
    x += 28 + metrics.horizontalAdvance(text) + 24
size_text = f"Die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um"
painter.drawText(pya.QPointF(picture.width() - 8 - metrics.horizontalAdvance(size_text), top + 12), size_text)
painter.end()

# Store few colours, because the cells' texture makes a full-colour PNG several times larger
small = picture.convertToFormat(pya.QImage_Format.Format_Indexed8,
                                pya.Qt_QFlags_ImageConversionFlag(pya.Qt_ImageConversionFlag.ThresholdDither))
small.setText("Description", "Generated by make picture from " + layout_def)
if not small.save(target):
    raise RuntimeError("cannot write " + target)
print(f"Picture: wrote {target}, {small.width()} x {small.height()} pixels")
