# usage: klayout -z -r eco/clips/picture.py -rd layout=DEF -rd cells=ECO_CELLS -rd lef_dir=DIR -rd out=PNG
import re

import pya

SCALE = 5.0                                  # pixels per um
MARGIN = 40
GROUPS = [
    ("clip flags", r"s8_clip", "#c0392b"),
    ("counter flops", r"u_pass_control\.clips", "#1f618d"),
    ("counter logic", r"eco_clips_(sum|carry|next_[0-9]|group|no_clip|no_count|write_update)", "#5dade2"),
    ("read select", r"eco_clips_(read_data|clips_read|word5)", "#117a65"),
    ("bus decode", r"eco_clips_(clips_|next_bus|next_h)", "#d68910"),
    ("repair buffers", r"", "#7d3c98"),
]

text = open(layout).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

# MASTERS
sizes = {}
for path in [f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in "R L SL".split()] + \
        [f"{lef_dir}/fakeram7_128x64.lef", f"{lef_dir}/fakeregfile_128x64.lef"]:
    for macro in re.split(r"\nMACRO ", open(path).read())[1:]:
        name = macro.split()[0]
        sizes[name] = tuple(map(float, re.search(r"SIZE (\S+) BY (\S+)", macro).groups()))

# NEW CELLS
new_cells = {}
for line in open(cells).read().splitlines()[1:]:
    name, master = line.split()[:2]
    for label, pattern, colour in GROUPS:
        if re.search(pattern, name.replace("\\", "")):
            new_cells[name] = (label, colour)
            break


def pen(colour, width):
    result = pya.QPen()
    result.setColor(pya.QColor(colour))
    result.setWidthF(width)
    return result


def to_image(x, y):
    return pya.QPointF(MARGIN + (x - die[0]) * SCALE, MARGIN + (die[3] - y) * SCALE)


def rectangle(x0, y0, x1, y1):
    return pya.QRectF(to_image(x0, y1), to_image(x1, y0))


width_px = int((die[2] - die[0]) * SCALE) + 2 * MARGIN + 160
height_px = int((die[3] - die[1]) * SCALE) + 2 * MARGIN
image = pya.QImage(width_px, height_px, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setPen(pen("#000000", 1))
painter.drawRect(rectangle(*die))

# PLACED CELLS
start = text.index("\nCOMPONENTS ")
placed = []
for entry in text[start:text.index("\nEND COMPONENTS", start)].split(";")[1:]:
    match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    placed.append((name, master, int(x) / units, int(y) / units, width, height))

painter.setPen(pya.Qt.NoPen)
for name, master, x, y, width, height in placed:
    if master.startswith("fake"):
        painter.setBrush(pya.QBrush(pya.QColor("#e0e0e0")))
    elif name in new_cells:
        continue
    else:
        painter.setBrush(pya.QBrush(pya.QColor("#c8c8c8")))
    painter.drawRect(rectangle(x, y, x + width, y + height))

# New cells are drawn larger than their size, so that each one shows.
found = set()
for name, master, x, y, width, height in placed:
    if name in new_cells:
        label, colour = new_cells[name]
        painter.setBrush(pya.QBrush(pya.QColor(colour)))
        centre = to_image(x + width / 2, y + height / 2)
        painter.drawEllipse(centre, 4.0, 4.0)
        found.add(name)

# KEY
painter.setPen(pen("#000000", 1))
font = painter.font
font.setPixelSize(14)
painter.setFont(font)
left = int((die[2] - die[0]) * SCALE) + 2 * MARGIN
for row, (label, pattern, colour) in enumerate(GROUPS):
    count = sum(1 for name in found if new_cells[name][0] == label)
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawEllipse(pya.QPointF(left + 8, MARGIN + 20 * row + 8), 5.0, 5.0)
    painter.drawText(pya.QPointF(left + 20, MARGIN + 20 * row + 13), f"{label} ({count})")
painter.end()

missing = set(new_cells) - found
if missing:
    raise SystemExit(f"picture: {len(missing)} new cells not placed in the layout, such as {sorted(missing)[0]}")
image.save(out)
print(f"picture: {len(found)} new cells drawn in {out}")
