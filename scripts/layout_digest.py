#!/usr/bin/env python3
"""usage: layout_digest.py LAYOUT.def [--out DIGEST.txt] [--listing FOLDER]"""
import argparse
import hashlib
import os
import sys
from collections import Counter

SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS",
            "GROUPS", "FILLS", "STYLES", "PROPERTYDEFINITIONS", "SCANCHAINS", "PINPROPERTIES")
# Header statements that name the writer or its settings rather than the layout.
SKIPPED = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "NAMESCASESENSITIVE", "HISTORY", "TECHNOLOGY")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class DefError(Exception):
    pass


def statements(path):
    # DEF separates every token by white space, and an END line closes a
    # section without a semicolon. A comment starts with a token that begins
    # with #.
    words = []
    closing = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if '"' in line or "#" in line:
                tokens = quoted_split(line, number)
            else:
                tokens = line.split()
            for token in tokens:
                if closing:
                    yield number, ["END", token]
                    closing = False
                elif token == "END" and not words:
                    closing = True
                elif token == ";":
                    yield number, words
                    words = []
                else:
                    words.append(token)
    if words or closing:
        raise DefError("the file ends inside a statement")


def quoted_split(line, number):
    tokens = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
        elif line[position] == "#":
            break
        elif line[position] == '"':
            end = line.find('"', position + 1)
            if end < 0:
                raise DefError("line %d: unterminated string" % number)
            tokens.append(line[position:end + 1])
            position = end + 1
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            tokens.append(line[position:end])
            position = end
    return tokens


def plus_groups(words):
    groups = []
    for word in words:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
        else:
            raise DefError("'%s' before the first '+'" % word)
    return groups


def parenthesised(words, start):
    if words[start] != "(":
        raise DefError("expected '(' at '%s'" % " ".join(words[start:start + 4]))
    end = words.index(")", start)
    return words[start + 1:end], end + 1


class Wiring:
    def __init__(self, via_layers):
        self.via_layers = via_layers
        self.lengths = Counter()
        self.vias = Counter()

    def shapes(self, words, special):
        # One wiring group (ROUTED and the rest) as single shapes: a segment
        # between two points, a via at a point, or a patch, however the
        # writer split its paths.
        shapes = []
        paths = [[]]
        for word in words:
            if word == "NEW":
                paths.append([])
            else:
                paths[-1].append(word)
        for path in paths:
            if path:
                shapes.extend(self.path_shapes(path, special))
        return shapes

    def path_shapes(self, words, special):
        layer = words[0]
        position = 1
        attributes = []
        if special:
            attributes.append("width " + words[1])
            position = 2
        while position < len(words) and words[position] != "(":
            word = words[position]
            if word == "+":
                position += 1
                continue
            if word in ("SHAPE", "STYLE", "TAPERRULE", "MASK"):
                attributes.append(word.lower() + " " + words[position + 1])
                position += 2
            elif word == "TAPER":
                attributes.append("taper")
                position += 1
            else:
                raise DefError("unexpected '%s' in a path on %s" % (word, layer))
        label = " ".join([layer] + attributes)
        shapes = []
        point = None
        virtual = False
        mask = ""
        while position < len(words):
            word = words[position]
            if word == "(":
                values, position = parenthesised(words, position)
                if len(values) not in (2, 3):
                    raise DefError("a point of %d values on %s" % (len(values), layer))
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                current = (x, y, " ext " + values[2] if len(values) == 3 else "")
                if point is not None and not virtual:
                    ends = sorted([point, current])
                    shapes.append("segment %s%s %d %d%s %d %d%s" % ((label, mask) + ends[0] + ends[1]))
                    if not special:
                        self.lengths[layer] += abs(current[0] - point[0]) + abs(current[1] - point[1])
                    mask = ""
                point = current
                virtual = False
            elif word == "MASK":
                mask = " mask " + words[position + 1]
                position += 2
            elif word == "VIRTUAL":
                virtual = True
                position += 1
            elif word == "RECT":
                values, position = parenthesised(words, position + 1)
                dx1, dy1, dx2, dy2 = map(int, values)
                shapes.append("rect %s%s %d %d %d %d" % (layer, mask, point[0] + dx1, point[1] + dy1,
                                                         point[0] + dx2, point[1] + dy2))
                mask = ""
            else:
                if point is None:
                    raise DefError("via %s before a point on %s" % (word, layer))
                via = word
                position += 1
                orientation = "N"
                if position < len(words) and words[position] in ORIENTATIONS:
                    orientation = words[position]
                    position += 1
                array = ""
                if position < len(words) and words[position] == "DO":
                    array = " " + " ".join(words[position:position + 7])
                    position += 7
                shapes.append("via %s%s %d %d %s%s" % (via, mask, point[0], point[1], orientation, array))
                if not special:
                    self.vias[via] += 1
                mask = ""
                layer = self.layer_after(via, layer)
                label = " ".join([layer] + attributes)
        return shapes

    def layer_after(self, via, layer):
        # A path that goes on after a via continues on the via's other metal.
        # Vias from the LEF are not defined in the DEF, and the segments that
        # follow them carry the via's name instead.
        metals = self.via_layers.get(via)
        if metals and layer in metals:
            others = [metal for metal in metals if metal != layer]
            if others:
                return others[0]
        return "after-" + via


def via_metals(groups):
    metals = []
    for group in groups:
        if group[0] == "LAYERS":
            metals = [group[1], group[3]]
        elif group[0] in ("RECT", "POLYGON") and group[1] not in metals:
            metals.append(group[1])
    return metals


def digest(def_path):
    design = None
    units = None
    section = None
    expected = {}
    listings = {name: [] for name in ("floorplan", "definitions", "cells", "pins", "nets", "wires", "special")}
    via_layers = {}
    wiring = Wiring(via_layers)
    counts = Counter()
    ended = False

    for number, words in statements(def_path):
        if not words:
            continue
        try:
            keyword = words[0]
            if keyword == "END":
                if words[1] == "DESIGN":
                    ended = True
                    break
                if words[1] != section:
                    raise DefError("END %s inside %s" % (words[1], section))
                section = None
                continue

            if section is None:
                if keyword in SECTIONS:
                    section = keyword
                    expected[section] = int(words[1]) if len(words) > 1 else None
                elif keyword == "DESIGN":
                    design = words[1]
                elif keyword == "UNITS":
                    units = words[3]
                elif keyword not in SKIPPED:
                    listings["floorplan"].append(" ".join(words))
                continue

            if keyword != "-":
                if section == "PROPERTYDEFINITIONS":
                    continue
                raise DefError("a statement in %s that does not start with '-'" % section)
            name = words[1]

            if section == "COMPONENTS":
                # SOURCE, WEIGHT and PROPERTY say how a cell got there, not
                # where it is.
                master = words[2]
                kept = [" ".join(group) for group in plus_groups(words[3:])
                        if group[0] not in ("SOURCE", "WEIGHT", "PROPERTY")]
                listings["cells"].append(" ".join([name, master] + sorted(kept)))

            elif section == "PINS":
                pin, ports = [], []
                for group in plus_groups(words[2:]):
                    if group[0] == "PORT":
                        ports.append([])
                    elif group[0] in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER") or ports:
                        if not ports:
                            ports.append([])
                        ports[-1].append(" ".join(group))
                    else:
                        pin.append(" ".join(group))
                ports = sorted("port " + " ".join(sorted(port)) for port in ports)
                listings["pins"].append(" ".join([name] + sorted(pin) + ports))

            elif section in ("NETS", "SPECIALNETS"):
                special = section == "SPECIALNETS"
                connections = []
                position = 2
                while position < len(words) and words[position] == "(":
                    values, position = parenthesised(words, position)
                    connections.append(" ".join(values))
                if position < len(words) and words[position] == "MUSTJOIN":
                    raise DefError("MUSTJOIN nets are not read")
                attributes, shapes = [], []
                groups = plus_groups(words[position:])
                index = 0
                while index < len(groups):
                    group = groups[index]
                    index += 1
                    if group[0] in WIRING:
                        body = group[1:]
                        if group[0] == "SHIELD":
                            attributes.append("shield " + body[0])
                            body = body[1:]
                        # A special path carries its own + SHAPE and + STYLE.
                        while special and index < len(groups) and groups[index][0] in ("SHAPE", "STYLE", "MASK"):
                            body += ["+"] + groups[index]
                            index += 1
                        shapes.extend(wiring.shapes(body, special) if body else [])
                    elif special and group[0] in ("RECT", "POLYGON", "VIA"):
                        shapes.append(" ".join(group).lower())
                    elif group[0] not in ("SOURCE", "WEIGHT", "PROPERTY", "ESTCAP"):
                        attributes.append(" ".join(group))
                listings["special" if special else "nets"].append(
                    " ".join([name] + sorted(connections) + sorted(attributes)))
                listings["special" if special else "wires"].extend(name + " " + shape for shape in shapes)
                counts["special nets"] += special
                counts["special shapes" if special else "wire shapes"] += len(shapes)

            elif section in ("VIAS", "NONDEFAULTRULES"):
                groups = plus_groups(words[2:])
                if section == "VIAS":
                    via_layers[name] = via_metals(groups)
                listings["definitions"].append(" ".join([section.lower(), name] + sorted(" ".join(group)
                                                                                          for group in groups)))
            else:
                listings["floorplan"].append(" ".join([section.lower()] + words[1:]))
        except (DefError, IndexError, ValueError, TypeError) as error:
            raise DefError("statement ending on line %d: %s" % (number, str(error) or type(error).__name__))

    if not ended:
        raise DefError("no END DESIGN")
    if design is None or units is None:
        raise DefError("no DESIGN or UNITS statement")
    held = {"COMPONENTS": len(listings["cells"]), "PINS": len(listings["pins"]), "NETS": len(listings["nets"]),
            "SPECIALNETS": counts["special nets"]}
    for name, count in expected.items():
        if name in held and count is not None and held[name] != count:
            raise DefError("%s declares %d items and holds %d" % (name, count, held[name]))
    return design, units, listings, wiring, counts


def checksum(lines):
    hashed = hashlib.sha256()
    for line in sorted(lines):
        hashed.update(line.encode())
        hashed.update(b"\n")
    return hashed.hexdigest()


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split(": ", 1)[1])
    parser.add_argument("layout")
    parser.add_argument("--out", help="write the digest here rather than to standard output")
    parser.add_argument("--listing", help="also write each section's sorted listing into this folder")
    arguments = parser.parse_args()
    try:
        design, units, listings, wiring, counts = digest(arguments.layout)
    except (OSError, DefError, UnicodeDecodeError) as error:
        print("FAIL cannot read %s: %s" % (arguments.layout, error))
        return 1

    lines = ["# Generated by scripts/layout_digest.py from %s" % design,
             "units %s per um" % units,
             "floorplan %d sha256 %s" % (len(listings["floorplan"]), checksum(listings["floorplan"])),
             "definitions %d sha256 %s" % (len(listings["definitions"]), checksum(listings["definitions"])),
             "cells %d sha256 %s" % (len(listings["cells"]), checksum(listings["cells"])),
             "pins %d sha256 %s" % (len(listings["pins"]), checksum(listings["pins"])),
             "nets %d sha256 %s" % (len(listings["nets"]), checksum(listings["nets"])),
             "wires %d sha256 %s" % (counts["wire shapes"], checksum(listings["wires"])),
             "special %d nets %d shapes sha256 %s" % (counts["special nets"], counts["special shapes"],
                                                      checksum(listings["special"])),
             "length_um " + " ".join("%s %.3f" % (layer, length / float(units))
                                     for layer, length in sorted(wiring.lengths.items())),
             "vias " + " ".join("%s %d" % (via, count) for via, count in sorted(wiring.vias.items()))]
    text = "\n".join(lines) + "\n"

    if arguments.listing:
        os.makedirs(arguments.listing, exist_ok=True)
        for name, listing in listings.items():
            with open(os.path.join(arguments.listing, name + ".txt"), "w") as handle:
                handle.writelines(line + "\n" for line in sorted(listing))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
