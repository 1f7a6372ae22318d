#!/usr/bin/env python3
# usage: tests/cases/move_strap.py FLOORPLAN_DEF OUT_DEF

import re
import sys

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
start = text.index("\nSPECIALNETS")
special = text[start:text.index("END SPECIALNETS")]
vdd = special.index("- VDD")
following = re.compile(r"\n\s*- ").search(special, vdd + 1)
end = following.start() if following else len(special)
strap = re.compile(r"M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\S+) \) \( (\d+) (\S+) \)")
step = round(0.54 * units)

# Every VDD strap on M7 moves right by a fifth of its pitch, so each feed
# point, whichever strap it stands on, no longer stands where the committed
# list has it.
def moved(match):
    old = int(match[2])
    return match[0].replace(f"( {old} ", f"( {old + step} ", 1)

section, count = strap.subn(moved, special[vdd:end])
if not count:
    sys.exit("no M7 strap on VDD")
special = special[:vdd] + section + special[end:]
open(sys.argv[2], "w").write(text[:start] + special + text[start + len(text[start:text.index("END SPECIALNETS")]):])
print(f"moved {count} VDD straps on M7 right by {step / units:.3f} um")
