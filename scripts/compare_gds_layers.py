#!/usr/bin/env python3
"""usage: compare_gds_layers.py BEFORE.gds AFTER.gds LAYER_MAP.lyt [--may-differ LAYERS]"""
import argparse
import re
import sys
from collections import Counter

import klayout.db as db

# The layouts are compared cell by cell rather than by a flat XOR. An edit on
# the same database keeps the cell names, so equal shape lists and equal
# instance lists in every cell prove the flattened masks equal, in exact
# integer coordinates and without flattening the top cell. A shape
# written differently but drawing the same area (a box cut in two) counts as
# a difference, so the comparison can name too many layers but never too few.


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def read_layer_names(lyt_path):
    try:
        with open(lyt_path) as handle:
            text = handle.read()
    except OSError as error:
        fail("cannot read the layer map %s: %s" % (lyt_path, error.strerror))
    names = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        fail("the layer map %s names no layer" % lyt_path)
    return names


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    if not layout.top_cells():
        fail("%s holds no cell" % path)
    return layout


def shape_key(shape):
    # Boxes and polygons are both written as polygons, so that the reader's
    # choice between them does not count. Properties are left out.
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + str(shape.polygon)
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_text():
        text = shape.text
        return "text %s size %d" % (text, text.size)
    return "other " + str(shape)


def instance_key(instance, cell_names):
    key = "%s %s" % (cell_names[instance.cell_index], instance.cplx_trans)
    if instance.is_regular_array():
        key += " array %s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb)
    return key


class Contents:
    def __init__(self, layout):
        self.layout = layout
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layers[index] = (info.layer, info.datatype)
        self.cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        self.shapes = {}
        self.instances = {}
        self.children = {}
        # An array or a magnified instance draws its cell's area this many times.
        self.weights = {}
        for cell in layout.each_cell():
            by_layer = {}
            for index, layer in self.layers.items():
                shapes = cell.shapes(index)
                if not shapes.is_empty():
                    by_layer.setdefault(layer, Counter()).update(shape_key(shape) for shape in shapes.each())
            self.shapes[cell.name] = by_layer

            instances = Counter()
            children = []
            for instance in cell.each_inst():
                key = instance_key(instance, self.cell_names)
                instances[key] += 1
                self.weights[key] = instance.size() * instance.cplx_trans.mag ** 2
                children.append((self.cell_names[instance.cell_index], self.weights[key]))
            self.instances[cell.name] = instances
            self.children[cell.name] = children
        self.drawn_areas = {}

    def shape_count(self, layer):
        return sum(sum(cell.get(layer, Counter()).values()) for cell in self.shapes.values())

    def drawn_area(self, cell_name):
        # Area per layer of a cell with all that it instantiates, in dbu^2.
        if cell_name not in self.drawn_areas:
            areas = Counter()
            for layer, shapes in self.shapes.get(cell_name, {}).items():
                for key, count in shapes.items():
                    areas[layer] += key_area(key) * count
            for child, weight in self.children.get(cell_name, []):
                for layer, area in self.drawn_area(child).items():
                    areas[layer] += area * weight
            self.drawn_areas[cell_name] = areas
        return self.drawn_areas[cell_name]


def key_area(key):
    kind, _, text = key.partition(" ")
    if kind == "polygon":
        return db.Polygon.from_s(text).area()
    if kind == "path":
        return db.Path.from_s(text).polygon().area()
    return 0


def differences(before, after):
    shapes = Counter()
    instances = Counter()
    areas = Counter()
    for cell_name in sorted(set(before.shapes) | set(after.shapes)):
        old_layers = before.shapes.get(cell_name, {})
        new_layers = after.shapes.get(cell_name, {})
        for layer in set(old_layers) | set(new_layers):
            old = old_layers.get(layer, Counter())
            new = new_layers.get(layer, Counter())
            for changed in (old - new, new - old):
                for key, count in changed.items():
                    shapes[layer] += count
                    areas[layer] += key_area(key) * count

        old = before.instances.get(cell_name, Counter())
        new = after.instances.get(cell_name, Counter())
        for contents, changed in ((before, old - new), (after, new - old)):
            for key, count in changed.items():
                child = key.split(" ", 1)[0]
                for layer, area in contents.drawn_area(child).items():
                    instances[layer] += count
                    areas[layer] += area * contents.weights[key] * count
    return shapes, instances, areas


def parse_layer_list(text, names):
    numbers = {name: layer for layer, name in names.items()}
    layers = []
    for word in re.split(r"[,\s]+", text.strip()):
        if not word:
            continue
        match = re.fullmatch(r"(\d+)/(\d+)", word)
        if match:
            layer = (int(match[1]), int(match[2]))
        elif word in numbers:
            layer = numbers[word]
        else:
            fail("--may-differ names %s, which the layer map does not hold" % word)
        if layer not in layers:
            layers.append(layer)
    return layers


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split(": ", 1)[1])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("layer_map")
    parser.add_argument("--may-differ", default="",
                        help="layers allowed to differ, by name or as LAYER/DATATYPE, "
                             "separated by commas or spaces; every other layer must be equal")
    arguments = parser.parse_args()

    names = read_layer_names(arguments.layer_map)
    allowed = parse_layer_list(arguments.may_differ, names)
    before = Contents(read_layout(arguments.before))
    after = Contents(read_layout(arguments.after))
    if before.layout.dbu != after.layout.dbu:
        fail("database units differ: %g um against %g um" % (before.layout.dbu, after.layout.dbu))
    shapes, instances, areas = differences(before, after)
    square_um = before.layout.dbu ** 2

    def label(layer):
        return names.get(layer, "%d/%d" % layer)

    print("before  " + arguments.before)
    print("after   " + arguments.after)
    print("may differ: " + (" ".join(label(layer) for layer in allowed) or "none"))
    print()
    print("%-10s %-7s %10s %10s %11s %10s %12s  %s" % ("layer", "gds", "before", "after", "diff_shapes",
                                                     "diff_insts", "diff_um2", "state"))
    differing = []
    outside = []
    for layer in sorted(set(before.layers.values()) | set(after.layers.values())):
        changed = shapes[layer] or instances[layer]
        state = "differs" if changed else "same"
        if changed:
            differing.append(layer)
            if layer not in allowed:
                outside.append(layer)
                state = "differs, not allowed"
        print("%-10s %-7s %10d %10d %11d %10d %12.4f  %s" % (
            names.get(layer, "-"), "%d/%d" % layer, before.shape_count(layer), after.shape_count(layer),
            shapes[layer], instances[layer], areas[layer] * square_um, state))
    print()
    print("Shapes are counted as stored, per cell. diff_um2 is the drawn area of the differing shapes and")
    print("instances, on both sides.")
    print()

    for layer in outside:
        where = "%s %d/%d" % (names[layer], *layer) if layer in names else "%d/%d" % layer
        print("FAIL %s differs: %d shapes, %d instances, %.4f um2" % (
            where, shapes[layer], instances[layer], areas[layer] * square_um))
    if differing:
        print("layers that differ: %d (%s)" % (len(differing), " ".join(label(layer) for layer in differing)))
    else:
        print("layers that differ: 0")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
