# usage: klayout -z -r eco/clipsat/picture.py -rd layout=DEF -rd cells=ECO_CELLS -rd nets=ECO_NETS -rd lef_dir=DIR -rd out=PNG
import re

import pya

SCALE = 40.0                                 # pixels per um
MARGIN = 3.0                                 # um around the edit
KEY_WIDTH = 230
LAYER_COLOURS = {"M1": "#7f8c8d", "M2": "#2e86c1", "M3": "#28b463", "M4": "#d4ac0d", "M5": "#ca6f1e",
                 "M6": "#8e44ad", "M7": "#c0392b"}

text = open(layout).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])

# MASTERS
sizes = {}
for path in [f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in "R L SL".split()]:
    for macro in re.split(r"\nMACRO ", open(path).read())[1:]:
        name = macro.split()[0]
        sizes[name] = tuple(map(float, re.search(r"SIZE (\S+) BY (\S+)", macro).groups()))

# EDIT
used = {}
for line in open(cells).read().splitlines()[1:]:
    role, name = line.split()[:2]
    used[name] = role
changed = set(open(nets).read().split())

# PLACED CELLS
start = text.index("\nCOMPONENTS ")
placed = {}
for entry in text[start:text.index("\nEND COMPONENTS", start)].split(";")[1:]:
    match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    placed[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, width, height)

missing = [name for name in used if name not in placed]
if missing:
    raise SystemExit(f"picture: used spare {missing[0]} is not in the layout")

# CHANGED WIRES
# Each routed segment of a changed net, as layer and end points in um.
start = text.index("\nNETS ")
segments = []
pins = []
for entry in text[start:text.index("\nEND NETS", start)].split(";\n"):
    match = re.match(r"\s*- (\S+)", entry)
    if not match or match[1] not in changed:
        continue
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]):
        if inst != "PIN" and inst.replace("\\", "") in placed:
            pins.append(inst.replace("\\", ""))
    for piece in re.split(r"\bNEW\b|\+ ROUTED\b", entry)[1:]:
        tokens = piece.split()
        layer = tokens[0]
        points = [tuple(point) for point in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece)]
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x) / units
            y = previous[1] if y == "*" else int(y) / units
            if previous is not None and (x, y) != previous:
                segments.append((layer, previous, (x, y)))
            previous = (x, y)

# WINDOW
xs = [placed[name][1] for name in list(used) + pins] + [x for _, a, b in segments for x in (a[0], b[0])]
ys = [placed[name][2] for name in list(used) + pins] + [y for _, a, b in segments for y in (a[1], b[1])]
window = (min(xs) - MARGIN, min(ys) - MARGIN, max(xs) + MARGIN, max(ys) + MARGIN)


def to_image(x, y):
    return pya.QPointF((x - window[0]) * SCALE, (window[3] - y) * SCALE)


def rectangle(x0, y0, x1, y1):
    return pya.QRectF(to_image(x0, y1), to_image(x1, y0))


def pen(colour, width):
    result = pya.QPen()
    result.setColor(pya.QColor(colour))
    result.setWidthF(width)
    return result


width_px = int((window[2] - window[0]) * SCALE) + KEY_WIDTH
height_px = int((window[3] - window[1]) * SCALE)
image = pya.QImage(width_px, height_px, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)

# CELLS
joined = set(pins)
for name, (master, x, y, width, height) in placed.items():
    if x + width < window[0] or x > window[2] or y + height < window[1] or y > window[3]:
        continue
    if name in used:
        colour = "#e74c3c"
    elif name.startswith("spare_"):
        colour = "#f5b7b1"
    elif "u_pass_control.clips" in name:
        colour = "#5dade2"
    elif name in joined:
        colour = "#f8c471"
    elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    else:
        colour = "#e5e7e9"
    painter.setPen(pen("#909497", 0.5))
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawRect(rectangle(x, y, x + width, y + height))

# WIRES
for layer, a, b in segments:
    painter.setPen(pen(LAYER_COLOURS.get(layer, "#000000"), 2.0))
    painter.drawLine(to_image(*a), to_image(*b))

# LABELS
font = painter.font
font.setPixelSize(13)
painter.setFont(font)
painter.setPen(pen("#000000", 1))
# Labels of one group stand in a column beside it, in the order of their
# cells, each with a leader to its cell.
by_group = {}
for name, role in used.items():
    by_group.setdefault(name.split("_")[1], []).append((placed[name][1], name, role))
for group, members in by_group.items():
    members.sort()
    for index, (x, name, role) in enumerate(members):
        master, x, y, width, height = placed[name]
        anchor = to_image(x + width / 2, y + height / 2)
        top = max(placed[other][2] + placed[other][4] for _, other, _ in members)
        label = to_image(min(x for x, _, _ in members) - 2.5, top + 0.4 + 0.45 * index)
        painter.drawLine(anchor, pya.QPointF(label.x + 90, label.y - 4))
        painter.drawText(label, role)

# KEY
left = int((window[2] - window[0]) * SCALE) + 15
rows = [("used spare", "#e74c3c"), ("free spare", "#f5b7b1"), ("count flop", "#5dade2"),
        ("other joined cell", "#f8c471")]
for row, (label, colour) in enumerate(rows):
    painter.setPen(pen("#909497", 0.5))
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawRect(pya.QRectF(left, 20 + 22 * row, 14, 14))
    painter.setPen(pen("#000000", 1))
    painter.drawText(pya.QPointF(left + 22, 32 + 22 * row), label)
drawn = sorted({layer for layer, _, _ in segments})
for row, layer in enumerate(drawn, start=len(rows) + 1):
    painter.setPen(pen(LAYER_COLOURS.get(layer, "#000000"), 3.0))
    painter.drawLine(pya.QPointF(left, 27 + 22 * row), pya.QPointF(left + 14, 27 + 22 * row))
    painter.setPen(pen("#000000", 1))
    painter.drawText(pya.QPointF(left + 22, 32 + 22 * row), f"{layer} of the changed nets")
painter.end()
image.save(out)
print(f"picture: {len(used)} used spares and {len(segments)} segments of {len(changed)} nets in {out}")
