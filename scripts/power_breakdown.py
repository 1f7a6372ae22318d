#!/usr/bin/env python3
# usage: scripts/power_breakdown.py --run LABEL=SIGNOFF_FOLDER [--run ...] [--top N] [--rst | --markdown]

import argparse
import json
import math
import os
import re
import sys
from collections import Counter

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
IMAGE_BANKS = ["g_image_bank[%d].u_image_bank.u_sram" % index for index in range(4)]
CORRECTION_BANKS = ["g_correction_bank[%d].u_correction_bank.u_regfile" % index for index in range(8)]

# Pins of the kit's cells and of the two bank views
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
PHYSICAL_CELLS = re.compile(r"(FILLER|DECAP|TAPCELL)")

# Instance names from the RTL and the flow
BANK_GATE = re.compile(r"g_(image|correction)_bank\[\d+\]\.u_(image|correction)_bank\.u_(clock|read|write)_gate(\.u_icg)?$")
HOLD_BUFFER = re.compile(r"hold\d+$")
REPAIR_BUFFER = re.compile(r"(rebuffer|split|load_slew|max_length|max_cap|wire|fanout|clone|gate_clone)\d+$")
PORT_BUFFER = re.compile(r"(input\d+|output\d+|scan_out_driver_.*)$")
SPARE_CELL = re.compile(r"spare_")
UNNAMED_CELL = re.compile(r"_\d+_$")

UNIT_GROUPS = [
    (re.compile(r"g_lane\[\d+\]$"), "multiply lanes (g_lane)"),
    (re.compile(r"u_read_crossbar"), "crossbar (u_read_crossbar)"),
    (re.compile(r"u_scatter_add$"), "scatter-add (u_scatter_add)"),
    (re.compile(r"u_line_sum$"), "line-sum (u_line_sum)"),
    (re.compile(r"u_tile_port$"), "tile port (u_tile_port)"),
    (re.compile(r"g_(image|correction)_bank\[\d+\]$"), "bank inputs and ties"),
]
OTHER_LOGIC = "other logic"

GROUP_ORDER = (["bank clock gates", "register clock gates", "clock tree buffers", "hold buffers",
                "repair buffers", "port buffers"]
               + [name for pattern, name in UNIT_GROUPS]
               + [OTHER_LOGIC, "spare cells", "fill, decap and tap"])
CLOCK_GROUPS = ("bank clock gates", "register clock gates", "clock tree buffers")


class BreakdownError(Exception):
    pass


# REPORT AND INSTANCE TABLE

def read_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise BreakdownError("%s: %s" % (path, error))
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise BreakdownError("%s has no figures" % path)
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise BreakdownError("%s: figure %s is missing or not a number" % (path, name))
        values[name] = float(value)
    return values


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    instances = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != COLUMNS:
                raise BreakdownError("%s: header is not %s" % (path, " ".join(COLUMNS)))
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                    raise BreakdownError("%s line %d: expected %d fields: %r" % (path, number, len(COLUMNS), line))
                try:
                    watts = [float(field) for field in fields[2:]]
                except ValueError:
                    raise BreakdownError("%s line %d: not a number: %r" % (path, number, line))
                if not all(math.isfinite(value) for value in watts):
                    raise BreakdownError("%s line %d: not a finite number: %r" % (path, number, line))
                if abs(watts[3] - sum(watts[:3])) > 1e-12 + 1e-6 * abs(watts[3]):
                    raise BreakdownError("%s line %d: total_w is not the sum of the other three: %r" % (path, number, line))
                if fields[0] in instances:
                    raise BreakdownError("%s line %d: %s is listed twice" % (path, number, fields[0]))
                instances[fields[0]] = (fields[1], [value * 1e3 for value in watts])
    except OSError as error:
        raise BreakdownError("%s: %s" % (path, error))
    if not instances:
        raise BreakdownError("%s lists no instance" % path)
    return instances


# NETLIST

TOKEN = re.compile(r"\\(\S+)|(//[^\n]*|/\*.*?\*/)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)",
                   re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, comment, word, number, mark = match.groups()
        if comment is not None:
            continue
        if escaped is not None:
            yield "name", escaped, match.start()
        elif word is not None:
            yield "name", word, match.start()
        elif number is not None:
            yield "number", number, match.start()
        else:
            yield "mark", mark, match.start()


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise BreakdownError("%s: %s" % (path, error))
        self.stream = tokens(self.text)
        self.ahead = None
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.parse()

    def fail(self, message, position):
        line = self.text.count("\n", 0, position) + 1
        raise BreakdownError("%s line %d: %s" % (self.path, line, message))

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, ("end", "", len(self.text)))
        return self.ahead

    def take(self, kind=None, value=None):
        token = self.peek()
        self.ahead = None
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail("expected %s, found '%s'" % (value or kind, token[1]), token[2])
        return token

    def net(self):
        # A bus bit of a port is written as name[index], other nets are whole names.
        name = self.take("name")[1]
        if self.peek()[1] == "[":
            self.take()
            index = self.take("number")[1]
            self.take("mark", "]")
            name = "%s[%s]" % (name, index)
        return name

    def connection(self):
        token = self.peek()
        if token[1] == "{":
            self.take()
            nets = [self.connection()]
            while self.peek()[1] == ",":
                self.take()
                nets.append(self.connection())
            self.take("mark", "}")
            return [net for group in nets for net in group]
        if token[0] == "number":
            self.take()
            return []
        if token[0] == "name":
            return [self.net()]
        self.fail("unexpected '%s' in a connection" % token[1], token[2])

    def declaration(self, kind):
        width = None
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number")[1])
            self.take("mark", ":")
            low = int(self.take("number")[1])
            self.take("mark", "]")
            width = (high, low)
        while True:
            name = self.take("name")[1]
            if kind in ("input", "output", "inout"):
                if width:
                    step = 1 if width[1] >= width[0] else -1
                    for index in range(width[0], width[1] + step, step):
                        self.ports["%s[%d]" % (name, index)] = kind
                else:
                    self.ports[name] = kind
            if self.take("mark")[1] == ";":
                return

    def instance(self, cell, start):
        name = self.take("name")[1]
        if name in self.cells:
            self.fail("instance %s appears twice" % name, start)
        self.take("mark", "(")
        pins = []
        while self.peek()[1] != ")":
            self.take("mark", ".")
            pin = self.take("name")[1]
            self.take("mark", "(")
            nets = self.connection() if self.peek()[1] != ")" else []
            self.take("mark", ")")
            pins.extend((pin, net) for net in nets)
            if self.peek()[1] == ",":
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        self.cells[name] = cell
        self.pins[name] = pins

    def parse(self):
        self.take("name", "module")
        self.take("name")
        if self.peek()[1] == "(":
            self.take()
            while self.take()[1] != ")":
                pass
        self.take("mark", ";")
        while True:
            kind, value, start = self.take()
            if kind == "name" and value == "endmodule":
                break
            if kind != "name":
                self.fail("unexpected '%s'" % value, start)
            if value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                self.fail("assign statements are not followed", start)
            else:
                self.instance(value, start)
        if self.peek()[0] != "end":
            self.fail("a second module follows; the netlist must be flat", self.peek()[2])


# GROUPS

def scope(name):
    return name.split(".", 1)[0] if "." in name else None


def unit_group(unit):
    for pattern, group in UNIT_GROUPS:
        if pattern.match(unit):
            return group
    return OTHER_LOGIC


def connectivity(netlist):
    drivers = {}
    sinks = {}
    for name, pins in netlist.pins.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                if net in drivers:
                    raise BreakdownError("%s: net %s has two drivers, %s and %s" % (netlist.path, net, drivers[net], name))
                drivers[net] = name
            else:
                sinks.setdefault(net, []).append((name, pin))

    # A net read with no driver means an output pin that the list above lacks.
    for net, loads in sinks.items():
        if net not in drivers and netlist.ports.get(net) != "input":
            name, pin = loads[0]
            raise BreakdownError("%s: net %s, read by %s/%s, has no driver" % (netlist.path, net, name, pin))
    return drivers, sinks


def clock_cells(netlist, drivers):
    # Walk back from every clock pin through the cells that drive it, up to
    # a clock gate, a register or a port. Only single-input cells are walked
    # through, so that the select logic of a clock mux stays out.
    found = set()
    pending = [net for pins in netlist.pins.values() for pin, net in pins if pin in CLOCK_PINS]
    while pending:
        driver = drivers.get(pending.pop())
        if driver is None or driver in found:
            continue
        pins = netlist.pins[driver]
        if any(pin in CLOCK_PINS for pin, net in pins):
            continue
        found.add(driver)
        inputs = [net for pin, net in pins if pin not in OUTPUT_PINS]
        if len(inputs) == 1:
            pending.extend(inputs)
    return found


def attribute(netlist, sinks, unnamed, transparent):
    # An unnamed synthesis cell belongs to the unit whose registers and named
    # cells its fanout reaches most often, through unnamed cells and inserted
    # buffers. Reconverging paths count once for each way they arrive.
    reached = {}

    def endpoints(name):
        counts = Counter()
        for pin, net in netlist.pins[name]:
            if pin not in OUTPUT_PINS:
                continue
            for sink, sink_pin in sinks.get(net, []):
                if sink in transparent:
                    counts.update(reached.get(sink, ()))
                elif scope(sink):
                    counts[scope(sink)] += 1
        return counts

    for start in unnamed:
        if start in reached:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if expanded:
                active.discard(name)
                reached[name] = endpoints(name)
                continue
            if name in reached or name in active:
                continue
            active.add(name)
            stack.append((name, True))
            for pin, net in netlist.pins[name]:
                if pin not in OUTPUT_PINS:
                    continue
                for sink, sink_pin in sinks.get(net, []):
                    if sink in transparent and sink not in reached and sink not in active:
                        stack.append((sink, False))

    return {name: min(reached[name].items(), key=lambda item: (-item[1], item[0]))[0]
            for name in unnamed if reached[name]}


def classify(instances, netlist):
    missing = sorted(set(netlist.cells) - set(instances))
    if missing:
        raise BreakdownError("%s: %d cells such as %s are not in the instance table"
                             % (netlist.path, len(missing), missing[0]))
    unlisted = sorted(name for name, (cell, power) in instances.items()
                      if name not in netlist.cells and not PHYSICAL_CELLS.match(cell))
    if unlisted:
        raise BreakdownError("%s: %d instances such as %s are not in the netlist"
                             % (netlist.path, len(unlisted), unlisted[0]))
    for name in IMAGE_BANKS + CORRECTION_BANKS:
        if name not in instances:
            raise BreakdownError("bank %s is not in the instance table" % name)

    drivers, sinks = connectivity(netlist)
    clock_tree = clock_cells(netlist, drivers)
    groups = {}
    for name, (cell, power) in instances.items():
        if name in IMAGE_BANKS:
            groups[name] = "image banks"
        elif name in CORRECTION_BANKS:
            groups[name] = "correction banks"
        elif BANK_GATE.match(name):
            groups[name] = "bank clock gates"
        elif cell.startswith("ICG"):
            groups[name] = "register clock gates"
        elif name in clock_tree:
            groups[name] = "clock tree buffers"
        elif HOLD_BUFFER.match(name):
            groups[name] = "hold buffers"
        elif REPAIR_BUFFER.match(name):
            groups[name] = "repair buffers"
        elif PORT_BUFFER.match(name):
            groups[name] = "port buffers"
        elif SPARE_CELL.match(name):
            groups[name] = "spare cells"
        elif PHYSICAL_CELLS.match(cell):
            groups[name] = "fill, decap and tap"
        elif scope(name):
            groups[name] = unit_group(scope(name))
        elif not UNNAMED_CELL.match(name):
            groups[name] = OTHER_LOGIC

    unnamed = [name for name in instances if name not in groups]
    transparent = set(unnamed) | {name for name, group in groups.items()
                                  if group in ("hold buffers", "repair buffers", "port buffers")}
    units = attribute(netlist, sinks, unnamed, transparent)
    for name in unnamed:
        groups[name] = unit_group(units[name]) if name in units else OTHER_LOGIC
    return groups, len(unnamed), len(unnamed) - len(units)


# ONE RUN

class Run:
    def __init__(self, label, folder):
        self.label = label
        self.folder = folder
        if not os.path.isdir(folder):
            raise BreakdownError("%s is not a folder" % folder)
        self.figures = read_figures(folder)
        self.instances = read_instances(folder)
        netlist = Netlist(os.path.join(folder, "layout", "final.v"))
        self.groups, self.unnamed, self.unattributed = classify(self.instances, netlist)
        self.check()

    def total(self, names, column=3):
        return sum(self.instances[name][1][column] for name in names)

    def check(self):
        for name, group in self.groups.items():
            if group not in GROUP_ORDER and group not in ("image banks", "correction banks"):
                raise BreakdownError("%s: %s falls in no listed group (%s)" % (self.folder, name, group))

        # The instance table must add up to the report's own split, or the
        # two files come from different runs.
        for column, figure in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
            listed = self.total(self.instances, column)
            if not close(listed, self.figures[figure]):
                raise BreakdownError("%s: the instance table gives %.4f mW of %s, the report %.4f mW"
                                     % (self.folder, listed, figure, self.figures[figure]))

        # Sign-off adds its fixed bank estimates to macro_power_mw and power_mw
        # alone, so both must exceed the table by the same amount.
        self.fixed = self.figures["power_mw"] - self.total(self.instances)
        banks = self.figures["macro_power_mw"] - self.total(IMAGE_BANKS + CORRECTION_BANKS)
        if not close(self.fixed, banks):
            raise BreakdownError("%s: power_mw exceeds the instance table by %.4f mW, macro_power_mw the banks by %.4f mW"
                                 % (self.folder, self.fixed, banks))

        # Sign-off counts every cell that drives a clock as clock power.
        clock = sum(self.group_power(group) for group in CLOCK_GROUPS)
        if not close(clock, self.figures["clock_power_mw"]):
            raise BreakdownError("%s: clock gates and clock tree buffers take %.4f mW, clock_power_mw is %.4f mW"
                                 % (self.folder, clock, self.figures["clock_power_mw"]))

    def members(self, group):
        return [name for name, member in self.groups.items() if member == group]

    def group_power(self, group):
        return self.total(self.members(group))


def close(first, second):
    return abs(first - second) <= 0.001 + 1e-5 * abs(second)


# TABLES

def power(value):
    if value is None:
        return ""
    return "%.1f" % value if abs(value) >= 10.0 else "%.2f" % value


def count(value):
    return "" if value is None else "{:,}".format(value)


def figure_table(runs):
    header = ["figure"] + [run.label for run in runs]
    rows = []
    for name in FIGURES:
        values = [run.figures[name] for run in runs]
        rows.append([name] + [power(value) for value in values])
    if len(runs) > 1:
        header.append("change")
        for row, name in zip(rows, FIGURES):
            row.append(power(runs[-1].figures[name] - runs[0].figures[name]))
    return header, rows


def group_table(runs):
    lines = [(name, [name]) for name in IMAGE_BANKS]
    lines.append(("image banks", IMAGE_BANKS))
    lines += [(name, [name]) for name in CORRECTION_BANKS]
    lines.append(("correction banks", CORRECTION_BANKS))
    lines.append(("fixed bank estimates", None))
    lines += [(group, group) for group in GROUP_ORDER]
    lines.append(("total", "total"))

    header = ["group"]
    for run in runs:
        header += ["%s mW" % run.label, "%s cells" % run.label]
    if len(runs) > 1:
        header.append("change mW")
    rows = []
    for label, members in lines:
        row = [label]
        values = []
        for run in runs:
            if members is None:
                value, cells = run.fixed, None
            elif members == "total":
                value, cells = run.figures["power_mw"], len(run.instances)
            elif isinstance(members, str):
                names = run.members(members)
                value, cells = run.total(names), len(names)
            else:
                value, cells = run.total(members), len(members)
            values.append(value)
            row += [power(value), count(cells)]
        if len(runs) > 1:
            row.append(power(values[-1] - values[0]))
        rows.append(row)
    return header, rows


def largest_table(run, top):
    header = ["instance", "cell", "group", "internal mW", "switching mW", "leakage mW", "total mW"]
    ranked = sorted(run.instances.items(), key=lambda item: (-item[1][1][3], item[0]))[:top]
    rows = [[name, cell, run.groups[name]] + [power(value) for value in watts] for name, (cell, watts) in ranked]
    return header, rows


def render(title, header, rows, style):
    numeric = [index > 0 and all(re.match(r"-?[\d,.]*$", row[index]) for row in rows)
               for index in range(len(header))]
    if style == "markdown":
        lines = [title, "", "| " + " | ".join(header) + " |",
                 "|" + "|".join("---:" if numeric[index] else "---" for index in range(len(header))) + "|"]
        lines += ["| " + " | ".join(row) + " |" for row in rows]
        return "\n".join(lines)
    widths = [max(len(line[index]) for line in [header] + rows) for index in range(len(header))]

    def line(cells):
        return "  ".join(cell.rjust(width) if numeric[index] else cell.ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    rule = "  ".join("=" * width for width in widths)
    if style == "rst":
        body = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    else:
        body = [line(header), "  ".join("-" * width for width in widths)] + [line(row) for row in rows]
    return "\n".join([title, ""] + body)


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER")
    parser.add_argument("--top", type=int, default=15)
    style = parser.add_mutually_exclusive_group()
    style.add_argument("--rst", action="store_const", const="rst", dest="style", default="text")
    style.add_argument("--markdown", action="store_const", const="markdown", dest="style")
    args = parser.parse_args()

    runs = []
    try:
        for item in args.run:
            label, separator, folder = item.partition("=")
            if not separator or not label or not folder:
                raise BreakdownError("--run %s is not LABEL=FOLDER" % item)
            if label in [run.label for run in runs]:
                raise BreakdownError("label %s is given twice" % label)
            runs.append(Run(label, folder))
    except BreakdownError as error:
        sys.exit("FAIL %s" % error)

    sections = [render("Sign-off figures (mW, and ns for workload_ns)", *figure_table(runs), args.style),
                render("Power by group (mW) and instance count", *group_table(runs), args.style)]
    for run in runs:
        sections.append(render("Largest %d instances, %s" % (args.top, run.label), *largest_table(run, args.top),
                               args.style))
    notes = ["%s: %d unnamed synthesis cells are grouped by the registers they feed. %d reach none and count as "
             "other logic." % (run.label, run.unnamed, run.unattributed) for run in runs]
    print("\n\n".join(sections + ["\n".join(notes)]))


if __name__ == "__main__":
    main()
