#!/usr/bin/env python3
# usage: move_lef_pin.py BLOCK.lef OUT.lef
import re
import sys

# row_valid is mirrored from the west edge to the east edge, on its own layer.
PIN = "row_valid"

text = open(sys.argv[1]).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
pin = re.search(r"^\s*PIN %s\n.*?^\s*END %s\n" % (PIN, PIN), text, re.M | re.S)
if not size or not pin:
    sys.exit("move_lef_pin: no SIZE or no pin %s" % PIN)
width = float(size.group(1))


def mirror(rect):
    x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
    return "RECT %.3f %.3f %.3f %.3f ;" % (width - x2, y1, width - x1, y2)


moved, count = re.subn(r"RECT\s+([-\d.\s]+?)\s*;", mirror, pin.group(0))
if count == 0:
    sys.exit("move_lef_pin: pin %s has no shape" % PIN)
open(sys.argv[2], "w").write(text[:pin.start()] + moved + text[pin.end():])
print("%s moved to the east edge, %d shapes" % (PIN, count))
