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
        description="Write the design description of an ECO, whose RTL, bench and model are patched copies.")
    parser.add_argument("design", help="design description of the frozen release")
    parser.add_argument("source_dir", help="folder holding the patched copies of rtl/, tb/ and model/")
    parser.add_argument("output")
    parser.add_argument("--run", action="append", default=[], help="bench run to add, as its plusargs")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = [patched(path, args.source_dir) for path in design["files"]]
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
