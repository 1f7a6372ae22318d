#!/usr/bin/env python3
import argparse
import json
import os
import sys


def patched(path, source_dir):
    copy = os.path.join(source_dir, path)
    if not os.path.isfile(copy):
        sys.exit(f"eco_design: {copy} is missing, so the patched sources are incomplete")
    return copy


def main():
    parser = argparse.ArgumentParser(
        description="Write the design description of an ECO or a grade, whose RTL, bench and model are copies.")
    parser.add_argument("design", help="design description of the frozen release")
    parser.add_argument("source_dir", help="folder holding the patched copies of rtl/, tb/ and model/")
    parser.add_argument("output")
    parser.add_argument("--run", action="append", default=[], help="bench run to add, as its plusargs")
    parser.add_argument("--rtl-dir", help="folder holding the copy of rtl/, if not the source folder")
    parser.add_argument("--add-file", action="append", default=[], metavar="PATH",
                        help="an RTL file that the patches add, read before the release's files")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period in ns, if it differs from the release's")
    parser.add_argument("--sdc", action="append", help="the flow's constraints, if not the release's")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = [patched(path, args.rtl_dir or args.source_dir) for path in args.add_file + design["files"]]
    if args.sdc:
        design["flow"]["sdc"] = args.sdc
    for setting in args.clock:
        port, period = setting.split("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            sys.exit(f"eco_design: no clock {port} in {args.design}")
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)
    design["model"] = patched(design["model"], args.source_dir)
    bench = design["bench"]
    bench["files"] = [patched(path, args.source_dir) for path in bench["files"]]
    for run in args.run:
        if run not in bench["plusargs"]:
            bench["plusargs"].append(run)

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
