#!/usr/bin/env python3
# usage: edit_placed_def.py DEF OUT_DEF move-pin NAME DX DY
#        edit_placed_def.py DEF OUT_DEF swap-pins NAME NAME
#        edit_placed_def.py DEF OUT_DEF move-instance NAME DX DY
import re
import sys

path, out, action, *args = sys.argv[1:]
text = open(path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])


def escaped(name):
    return re.escape(name).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")


def pin_place(name):
    pattern = re.compile(r"(\n\s*- " + escaped(name) + r" \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")
    hits = list(pattern.finditer(text))
    if len(hits) != 1:
        sys.exit(f"edit_placed_def: pin {name} found {len(hits)} times in {path}, wants once")
    return hits[0]


def moved(match, dx, dy):
    x = int(match.group(2)) + round(float(dx) * units)
    y = int(match.group(3)) + round(float(dy) * units)
    return f"{match.group(1)}{x} {y}{match.group(4)}"


if action == "move-pin":
    name, dx, dy = args
    hit = pin_place(name)
    text = text[:hit.start()] + moved(hit, dx, dy) + text[hit.end():]
elif action == "swap-pins":
    first, second = (pin_place(name) for name in args)
    one = f"{first.group(1)}{second.group(2)} {second.group(3)}{first.group(4)}"
    two = f"{second.group(1)}{first.group(2)} {first.group(3)}{second.group(4)}"
    for hit, replacement in sorted([(first, one), (second, two)], key=lambda pair: -pair[0].start()):
        text = text[:hit.start()] + replacement + text[hit.end():]
elif action == "move-instance":
    name, dx, dy = args
    pattern = re.compile(r"(\n\s*- " + escaped(name) + r" \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")
    hits = list(pattern.finditer(text))
    if len(hits) != 1:
        sys.exit(f"edit_placed_def: instance {name} found {len(hits)} times in {path}, wants once")
    text = text[:hits[0].start()] + moved(hits[0], dx, dy) + text[hits[0].end():]
else:
    sys.exit(f"edit_placed_def: unknown action {action}")
open(out, "w").write(text)
print(f"edit_placed_def: {action} {' '.join(args)}")
