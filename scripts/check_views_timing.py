#!/usr/bin/env python3
"""usage: check_views_timing.py [--models DIR] [--corners ss,tt,ff] VIEWS_DIR OUT_DIR

Times each port of the block twice at each corner, flat on the routed netlist
and parasitics and through the Liberty view in a wrapper, and compares the
requirements. Runs one OpenROAD session a corner and side."""
import argparse
import fnmatch
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views_timing.tcl")

# TOLERANCE
# Both sides read the same cell libraries, parasitics, driver, load and
# derates, so what is left is the view's own error: tables rounded to 0.01 ps,
# interpolation between their slew points, and the driver's delay into a lumped
# pin capacitance instead of the routed port net (the whole driver delay at a
# port is about 3 ps). A view that promises more than the flat netlist hides a
# miss at the chip, so 2 ps of optimism is allowed, a quarter of the 8 ps hold
# uncertainty. Pessimism hides no miss and only costs the chip time on the port
# path, so up to 1% of the port clock's period is allowed (9.5 ps on clk).
OPTIMISTIC_PS = 2.0
PESSIMISTIC_SHARE = 0.01

# PORT GROUPS
GROUPS = [
    ("row_*", ["row_*"]),
    ("ratio_*", ["ratio_*"]),
    ("sum_*", ["sum_*"]),
    ("tile_*", ["tile_*"]),
    ("ahb_*", ["ahb_*"]),
    ("scan", ["scan_*"]),
    ("rst_n", ["rst_n"]),
]
KINDS = ["setup", "hold", "late", "early"]


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return None


def write_wrapper(netlist, path):
    declarations = []
    with open(netlist) as handle:
        for line in handle:
            found = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
            if found:
                declarations.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
            elif declarations and not line.strip().startswith(("input", "output", "inout")):
                break
    if not declarations:
        sys.exit("check_views_timing: no port declarations in " + netlist)
    names = [name for _, _, name in declarations]
    lines = ["module projector_model (%s);" % ", ".join(names)]
    for direction, width, name in declarations:
        lines.append("  %s %s%s;" % (direction, width + " " if width else "", name))
    lines.append("  projector u_model (%s);" % ", ".join(".%s(%s)" % (name, name) for name in names))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_side(side, corner, views, models, out, wrapper):
    table = os.path.join(out, "%s_%s.txt" % (side, corner))
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, TIMING_SIDE=side, VIEW_CORNER=corner, VIEWS_DIR=views,
                       TIMING_TABLE=table, PNR_DIR=out,
                       MODEL_LIB=os.path.join(models, "projector_%s.lib" % corner), MODEL_WRAPPER=wrapper)
    log = os.path.join(out, "%s_%s.log" % (side, corner))
    with open(log, "w") as handle:
        status = subprocess.call([os.environ.get("OPENROAD", "openroad"), "-no_splash", "-exit", SCRIPT],
                                 env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(table):
        sys.exit("check_views_timing: %s timing at %s did not finish, see %s" % (side, corner, log))
    return read_table(table, side, corner)


def read_table(path, side, corner):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "# side %s corner %s" % (side, corner) or lines[-1] != "# end":
        sys.exit("check_views_timing: %s is incomplete" % path)
    for line in lines[1:-1]:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in KINDS:
            sys.exit("check_views_timing: cannot read '%s' in %s" % (line, path))
        kind, port, clock, period, value = fields
        rows[(kind, port)] = (clock, float(period), None if value == "none" else float(value))
    return rows


def compare(corner, flat, model):
    failures = []
    summary = {}
    if set(flat) != set(model):
        for key in sorted(set(flat) ^ set(model)):
            failures.append("FAIL %s: %s %s is timed on one side only" % (corner, key[1], key[0]))
    for (kind, port) in sorted(set(flat) & set(model)):
        group = group_of(port)
        if group is None:
            failures.append("FAIL %s: port %s is in no port group" % (corner, port))
            continue
        clock, period, flat_value = flat[(kind, port)]
        model_value = model[(kind, port)][2]
        if flat_value is None and model_value is None:
            continue
        if model_value is None:
            failures.append("FAIL %s %s: %s %s missing in the model (flat %.2f ps)"
                            % (corner, group, port, kind, flat_value))
            continue
        if flat_value is None:
            failures.append("FAIL %s %s: %s %s in the model only (%.2f ps)" % (corner, group, port, kind, model_value))
            continue
        difference = model_value - flat_value
        optimism = difference if kind == "early" else -difference
        entry = summary.setdefault((group, kind), {"count": 0, "flat": [], "difference": []})
        entry["count"] += 1
        entry["flat"].append(flat_value)
        entry["difference"].append(difference)
        allowed = PESSIMISTIC_SHARE * period
        if optimism > OPTIMISTIC_PS:
            failures.append("FAIL %s %s: %s %s model %.2f ps, flat %.2f ps, %.2f ps optimistic"
                            % (corner, group, port, kind, model_value, flat_value, optimism))
        elif -optimism > allowed:
            failures.append("FAIL %s %s: %s %s model %.2f ps, flat %.2f ps, %.2f ps pessimistic (%.1f allowed)"
                            % (corner, group, port, kind, model_value, flat_value, -optimism, allowed))
    return summary, failures


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][7:])
    parser.add_argument("--models")
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("views")
    parser.add_argument("out")
    arguments = parser.parse_args()
    models = arguments.models or arguments.views
    os.makedirs(arguments.out, exist_ok=True)
    wrapper = os.path.join(arguments.out, "projector_model.v")
    write_wrapper(os.path.join(arguments.views, "projector.v"), wrapper)

    failures = []
    print("TIMING corner group kind ports flat_min_ps flat_max_ps model_less_flat_min_ps model_less_flat_max_ps")
    for corner in arguments.corners.split(","):
        flat = run_side("flat", corner, arguments.views, models, arguments.out, wrapper)
        model = run_side("model", corner, arguments.views, models, arguments.out, wrapper)
        summary, corner_failures = compare(corner, flat, model)
        for group, _ in GROUPS:
            if not any((group, kind) in summary for kind in KINDS):
                print("TIMING %s %-7s not timed on either side, so not compared" % (corner, group))
            for kind in KINDS:
                if (group, kind) not in summary:
                    continue
                entry = summary[(group, kind)]
                print("TIMING %s %-7s %-5s %4d %8.2f %8.2f %+7.2f %+7.2f" % (
                    corner, group, kind, entry["count"], min(entry["flat"]), max(entry["flat"]),
                    min(entry["difference"]), max(entry["difference"])))
        failures += corner_failures

    for line in failures:
        print(line)
    if failures:
        print("views timing: %d failures" % len(failures))
        sys.exit(1)
    print("views timing: every port within %.1f ps optimistic and %.0f%% of its period pessimistic"
          % (OPTIMISTIC_PS, 100 * PESSIMISTIC_SHARE))


if __name__ == "__main__":
    main()
