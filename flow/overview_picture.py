# usage: klayout -z -r flow/overview_picture.py -rd layout=DEF -rd lef_dir=DIR -rd out=PNG
import re

import pya

SCALE = 5.0                                  # pixels per um
MARGIN = 40
PIN_COLOURS = [("row_", "#c0392b"), ("ratio_", "#d68910"), ("sum_", "#7d3c98"), ("tile_", "#1f618d"),
               ("ahb_", "#117a65"), ("scan_", "#7f8c8d"), ("", "#000000")]

text = open(layout).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]


def section(name):
    start = text.index("\n" + name + " ")
    return text[start:text.index("\nEND " + name, start)]


# MASTERS
sizes = {}
pin_sides = {}
for path in [f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in "R L SL".split()] + \
        [f"{lef_dir}/fakeram7_128x64.lef", f"{lef_dir}/fakeregfile_128x64.lef"]:
    for macro in re.split(r"\nMACRO ", open(path).read())[1:]:
        name = macro.split()[0]
        width, height = map(float, re.search(r"SIZE (\S+) BY (\S+)", macro).groups())
        sizes[name] = (width, height)
        xs = [float(x) for x in re.findall(r"RECT (\S+) \S+ \S+ \S+ ;", macro.split("OBS")[0])]
        if xs:
            pin_sides[name] = "left" if max(xs) < width / 2 else "right"


def pen(colour, width):
    result = pya.QPen()
    result.setColor(pya.QColor(colour))
    result.setWidthF(width)
    return result


def to_image(x, y):
    return pya.QPointF(MARGIN + (x - die[0]) * SCALE, MARGIN + (die[3] - y) * SCALE)


def rectangle(x0, y0, x1, y1):
    return pya.QRectF(to_image(x0, y1), to_image(x1, y0))


width_px = int((die[2] - die[0]) * SCALE) + 2 * MARGIN
height_px = int((die[3] - die[1]) * SCALE) + 2 * MARGIN + 30
image = pya.QImage(width_px, height_px, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setPen(pen("#000000", 1))
painter.drawRect(rectangle(*die))

# PLACED CELLS
painter.setPen(pya.Qt.NoPen)
painter.setBrush(pya.QBrush(pya.QColor("#b8b8b8")))
macros = []
bank_gates = []
for entry in section("COMPONENTS").split(";")[1:]:
    match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
        continue
    x, y = int(x) / units, int(y) / units
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fake"):
        macros.append((name, master, x, y, width, height, orient))
    elif re.search(r"g_(image|correction)_bank.*\.u_(clock|read|write)_gate(\.u_icg)?$", name.replace("\\", "")):
        bank_gates.append((x + width / 2, y + height / 2))
    else:
        painter.drawRect(rectangle(x, y, x + width, y + height))

# POWER STRAPS
for net, colour in (("VDD", "#e6a0a0"), ("VSS", "#a0b8e6")):
    painter.setPen(pen(colour, 1))
    block = section("SPECIALNETS")
    block = block[block.index(f"- {net} "):]
    block = block[:block.index(";")]
    for layer, x0, y0, x1, y1 in re.findall(r"(M6|M7) \d+ \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
        x0, y0 = int(x0) / units, int(y0) / units
        x1 = x0 if x1 == "*" else int(x1) / units
        y1 = y0 if y1 == "*" else int(y1) / units
        painter.drawLine(pya.QLineF(to_image(x0, y0), to_image(x1, y1)))

# BANKS
font = pya.QFont("DejaVu Sans", 9)
painter.setFont(font)
for name, master, x, y, width, height, orient in macros:
    painter.setPen(pen("#1a3c6e", 2))
    painter.setBrush(pya.QBrush(pya.QColor(220, 230, 245, 200)))
    painter.drawRect(rectangle(x, y, x + width, y + height))
    side = pin_sides.get(master, "left")
    if orient in ("FN", "MY", "S", "R180"):
        side = "right" if side == "left" else "left"
    edge = x if side == "left" else x + width
    painter.setPen(pen("#e67e22", 4))
    painter.drawLine(pya.QLineF(to_image(edge, y), to_image(edge, y + height)))
    kind = "image" if "image" in name else "corr."
    index = re.search(r"\[(\d+)\]", name.replace("\\", ""))[1]
    painter.setPen(pen("#1a3c6e", 1))
    label = rectangle(x, y, x + width, y + height)
    painter.drawText(label, f"{kind} {index}\n{orient}", pya.QTextOption(pya.Qt.AlignCenter))

# CLOCK TRUNK
nets = section("NETS")
painter.setPen(pen("#1e8449", 3))
for net in ("clk", "clock_trunk", "clock_tap"):
    block = nets[nets.index(f"\n    - {net} "):]
    block = block[:block.index(";")]
    for x0, y0, x1, y1 in re.findall(r"M\d \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
        x0, y0 = int(x0) / units, int(y0) / units
        x1 = x0 if x1 == "*" else int(x1) / units
        y1 = y0 if y1 == "*" else int(y1) / units
        painter.drawLine(pya.QLineF(to_image(x0, y0), to_image(x1, y1)))

# BANK CLOCK GATES
# Drawn larger than the cells, so that each shows at its bank's pin face.
painter.setPen(pen("#000000", 1))
painter.setBrush(pya.QBrush(pya.QColor("#e0115f")))
for x, y in bank_gates:
    point = to_image(x, y)
    painter.drawEllipse(point, 5, 5)

# PINS
for entry in section("PINS").split(";")[1:]:
    match = re.search(r"- (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry, re.S)
    if not match or re.search(r"\+ USE (POWER|GROUND)", entry):
        continue
    name, x, y = match[1], int(match[2]) / units, int(match[3]) / units
    colour = next(colour for prefix, colour in PIN_COLOURS if name.startswith(prefix))
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    point = to_image(x, y)
    painter.drawRect(pya.QRectF(point.x - 3, point.y - 3, 6, 6))

# LEGEND AND SCALE
painter.setFont(pya.QFont("DejaVu Sans", 9))
metrics = pya.QFontMetrics(painter.font)
legend_x = MARGIN
legend_y = height_px - 22
for prefix, colour in PIN_COLOURS[:-1] + [("clk, hclk, rst_n", "#000000")]:
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawRect(pya.QRectF(legend_x, legend_y - 9, 8, 8))
    painter.setPen(pen("#000000", 1))
    label = prefix.rstrip("_") + ("" if "," in prefix else " pins")
    painter.drawText(pya.QPointF(legend_x + 12, legend_y), label)
    legend_x += 22 + metrics.width(label)
painter.setPen(pen("#1e8449", 3))
painter.drawLine(pya.QLineF(legend_x, legend_y - 5, legend_x + 20, legend_y - 5))
painter.setPen(pen("#000000", 1))
painter.drawText(pya.QPointF(legend_x + 26, legend_y), "clock trunk")
painter.setPen(pen("#e67e22", 4))
legend_x += 34 + metrics.width("clock trunk")
painter.drawLine(pya.QLineF(legend_x, legend_y - 5, legend_x + 20, legend_y - 5))
painter.setPen(pen("#000000", 1))
painter.drawText(pya.QPointF(legend_x + 26, legend_y), "bank pin edge")
painter.setPen(pen("#000000", 2))
scale_y = MARGIN - 15
painter.drawLine(pya.QLineF(MARGIN, scale_y, MARGIN + 20 * SCALE, scale_y))
painter.drawText(pya.QPointF(MARGIN + 20 * SCALE + 6, scale_y + 4), "20 um")
if bank_gates:
    painter.setPen(pen("#000000", 1))
    painter.setBrush(pya.QBrush(pya.QColor("#e0115f")))
    painter.drawEllipse(pya.QPointF(MARGIN + 20 * SCALE + 70, scale_y), 5, 5)
    painter.drawText(pya.QPointF(MARGIN + 20 * SCALE + 80, scale_y + 4), f"bank clock gate ({len(bank_gates)})")
painter.end()

# A palette without dithering keeps the file small and the cells solid.
palette = image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither | pya.Qt.AvoidDither)
if not palette.save(out, "PNG"):
    raise RuntimeError("overview_picture: cannot write " + out)
