#!/usr/bin/env python3
# usage: tests/cases/move_strap.py FLOORPLAN_DEF OUT_DEF

import re
import sys

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
start = text.index("\nSPECIALNETS")
special = text[start:text.index("END SPECIALNETS")]
vdd = special.index("- VDD")
strap = re.compile(r"M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\S+) \) \( (\d+) (\S+) \)")
match = strap.search(special, vdd)
if not match:
    sys.exit("no M7 strap on VDD")

# The first VDD strap on M7 moves right by a fifth of its pitch, so the feed
# points on it no longer stand where the committed list has them.
old = int(match[2])
new = old + round(0.54 * units)
moved = special[:match.start()] + match[0].replace(f"( {old} ", f"( {new} ") + special[match.end():]
open(sys.argv[2], "w").write(text[:start] + moved + text[start + len(special):])
print(f"moved the VDD strap at x {old / units:.3f} to {new / units:.3f} um")
