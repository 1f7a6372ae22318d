# usage: klayout -z -r flow/spares_picture.py -rd layout=DEF -rd lef_dir=DIR -rd out=PNG
import re

import pya

SCALE = 5.0                                  # pixels per um
MARGIN = 40
KINDS = [
    ("scan flop", r"^SDF", "#c0392b"),
    ("NAND2", r"^NAND2", "#1f618d"),
    ("NOR2", r"^NOR2", "#5dade2"),
    ("inverter", r"^INV", "#117a65"),
    ("AOI22", r"^AOI22", "#d68910"),
    ("OAI22", r"^OAI22", "#f4d03f"),
    ("AO22 (mux)", r"^AO22", "#7d3c98"),
    ("buffer", r"^BUF", "#e67e22"),
    ("tie", r"^TIE", "#000000"),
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


def pen(colour, width):
    result = pya.QPen()
    result.setColor(pya.QColor(colour))
    result.setWidthF(width)
    return result


def to_image(x, y):
    return pya.QPointF(MARGIN + (x - die[0]) * SCALE, MARGIN + (die[3] - y) * SCALE)


def rectangle(x0, y0, x1, y1):
    return pya.QRectF(to_image(x0, y1), to_image(x1, y0))


width_px = int((die[2] - die[0]) * SCALE) + 2 * MARGIN + 170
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
spares = []
for name, master, x, y, width, height in placed:
    if name.startswith("spare_"):
        spares.append((name, master, x, y, width, height))
        continue
    colour = "#e0e0e0" if master.startswith("fake") else "#c8c8c8"
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawRect(rectangle(x, y, x + width, y + height))

# SPARES
# Each spare is drawn larger than its size, so that every one shows.
counts = {label: 0 for label, pattern, colour in KINDS}
for name, master, x, y, width, height in spares:
    for label, pattern, colour in KINDS:
        if re.search(pattern, master):
            painter.setBrush(pya.QBrush(pya.QColor(colour)))
            painter.drawEllipse(to_image(x + width / 2, y + height / 2), 3.0, 3.0)
            counts[label] += 1
            break
    else:
        raise SystemExit(f"spares_picture: {name} is a {master}, which has no colour")

# KEY
painter.setPen(pen("#000000", 1))
font = painter.font
font.setPixelSize(14)
painter.setFont(font)
left = int((die[2] - die[0]) * SCALE) + 2 * MARGIN
for row, (label, pattern, colour) in enumerate(KINDS):
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawEllipse(pya.QPointF(left + 8, MARGIN + 20 * row + 8), 5.0, 5.0)
    painter.drawText(pya.QPointF(left + 20, MARGIN + 20 * row + 13), f"{label} ({counts[label]})")
painter.end()

if not spares:
    raise SystemExit(f"spares_picture: no spare cell in {layout}")
# A palette without dithering keeps the file small and the dots solid.
palette = image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither | pya.Qt.AvoidDither)
if not palette.save(out, "PNG"):
    raise SystemExit(f"spares_picture: cannot write {out}")
print(f"spares_picture: {len(spares)} spare and tie cells drawn in {out}")
