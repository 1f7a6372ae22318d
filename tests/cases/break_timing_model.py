#!/usr/bin/env python3
# usage: break_timing_model.py MODEL.lib OUT.lib
import re
import sys

SHIFT_PS = -25.0


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("break_timing_model: unbalanced group at %d" % start)


def timing_group(text, pin, kind):
    found = re.search(r'pin\("%s"\) \{' % re.escape(pin), text)
    if not found:
        sys.exit("break_timing_model: no pin %s" % pin)
    pin_end = block_end(text, found.start())
    for group in re.finditer(r"\n\s*timing\(\) \{", text[found.start():pin_end]):
        start = found.start() + group.start()
        end = block_end(text, start)
        if "timing_type : %s;" % kind in text[start:end]:
            return start, end
    sys.exit("break_timing_model: pin %s has no %s group" % (pin, kind))


text = open(sys.argv[1]).read()

# The hold check of row_valid goes, so the model misses an arc.
start, end = timing_group(text, "row_valid", "hold_rising")
text = text[:start] + text[end:]

# The setup check of ratio_valid is made 25 ps looser.
start, end = timing_group(text, "ratio_valid", "setup_rising")


def shift(values):
    return re.sub(r"-?\d+(?:\.\d+)?", lambda number: "%.2f" % (float(number.group()) + SHIFT_PS), values.group(0))


shifted = re.sub(r"values\([^)]*\)", shift, text[start:end])
text = text[:start] + shifted + text[end:]

open(sys.argv[2], "w").write(text)
print("removed row_valid hold, shifted ratio_valid setup by %.0f ps" % SHIFT_PS)
