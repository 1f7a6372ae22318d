#!/usr/bin/env python3
# usage: tests/cases/widen_die.py PLACED_DEF OUT_DEF [MICRONS]

import re
import sys

# The die grows to the east, by one macro grid step unless given, so the
# layout no longer fits its outline while its core, cells and pins stay put.
text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not match:
    sys.exit("widen_die: no DIEAREA")
x0, y0, x1, y1 = map(int, match.groups())
wider = x1 + round(float(sys.argv[3] if len(sys.argv) > 3 else 0.432) * units)
text = text[:match.start()] + f"DIEAREA ( {x0} {y0} ) ( {wider} {y1} ) ;" + text[match.end():]
open(sys.argv[2], "w").write(text)
print(f"die widened from {x1 / units:.3f} to {wider / units:.3f} um")
