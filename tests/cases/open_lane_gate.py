#!/usr/bin/env python3
# usage: open_lane_gate.py OUT_DIR RTL_FILES..
import difflib
import re
import shutil
import sys
from pathlib import Path

TARGET = "pass_control.v"
# The gate opens over stages 1 to 4, or 1 to 5 where the multiply has two.
ORIGINAL = re.compile(r"lane_gate_q <= issue \| \(\|valid\[[45]:1\]\);")
CHANGED = "lane_gate_q <= 1'b1;"

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
for source in sys.argv[2:]:
    shutil.copy(source, out / Path(source).name)

# The lane clock gate is held open, which no port shows and only the
# gating assertions catch.
path = out / TARGET
before = path.read_text().splitlines(keepends=True)
hits = [index for index, line in enumerate(before) if ORIGINAL.fullmatch(line.strip())]
if len(hits) != 1:
    sys.exit(f"open_lane_gate: '{ORIGINAL.pattern}' found {len(hits)} times in {TARGET}, wants once")
after = list(before)
original = before[hits[0]].strip()
after[hits[0]] = after[hits[0]].replace(original, CHANGED)
path.write_text("".join(after))
patch = difflib.unified_diff(before, after, f"a/rtl/{TARGET}", f"b/rtl/{TARGET}")
(out / "open_lane_gate.patch").write_text("".join(patch))
print(f"{TARGET}: '{original}' became '{CHANGED}' at line {hits[0] + 1}")
