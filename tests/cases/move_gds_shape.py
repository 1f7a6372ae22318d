#!/usr/bin/env python3
"""usage: move_gds_shape.py GOOD.gds BAD.gds LAYER [LAYER_MAP.lyt]

LAYER is a name from the layer map or LAYER/DATATYPE."""
import os
import re
import sys

import klayout.db as db

# One nanometre, the smallest move that the layer comparison must still see.
STEP_UM = 0.001


def layer_numbers(layer, lyt_path):
    match = re.fullmatch(r"(\d+)/(\d+)", layer)
    if match:
        return int(match[1]), int(match[2])
    if not lyt_path:
        sys.exit("move_gds_shape: a layer name needs the layer map")
    with open(lyt_path) as handle:
        match = re.search(r"'%s : (\d+)/(\d+)'" % re.escape(layer), handle.read())
    if not match:
        sys.exit("move_gds_shape: the layer map names no " + layer)
    return int(match[1]), int(match[2])


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    good, bad, layer = sys.argv[1:4]
    numbers = layer_numbers(layer, sys.argv[4] if len(sys.argv) == 5 else None)
    layout = db.Layout()
    layout.read(good)
    index = layout.find_layer(*numbers)
    if index is None:
        sys.exit("move_gds_shape: %s has no layer %d/%d" % (good, *numbers))

    # A shape of the top cell is drawn once, so it is taken first. A shape of
    # a library cell would move in every instance.
    top = layout.top_cell()
    cells = [top] + sorted((cell for cell in layout.each_cell() if cell != top), key=lambda cell: cell.name)
    cell = next((cell for cell in cells if not cell.shapes(index).is_empty()), None)
    if cell is None:
        sys.exit("move_gds_shape: no shape on %d/%d" % numbers)
    shape = min(cell.shapes(index).each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom, str(shape)))
    before = shape.bbox()
    shape.transform(db.Trans(db.Vector(round(STEP_UM / layout.dbu), 0)))

    os.makedirs(os.path.dirname(os.path.abspath(bad)), exist_ok=True)
    layout.write(bad)
    print("move_gds_shape: moved the shape at %s on %s (%d/%d) in cell %s by %g um to the east, wrote %s"
          % (before.to_dtype(layout.dbu), layer, numbers[0], numbers[1], cell.name, STEP_UM, bad))


if __name__ == "__main__":
    main()
