#!/usr/bin/env python3
# ============================================================================
# bench_design.py  Copy of a design description for another bench or sources
# ============================================================================
#
# Writes OUTPUT, a copy of the design description DESIGN in which
#   --copy DIR          every RTL and bench file under rtl/ or tb/ is taken
#                       from DIR (a patched copy of those folders)
#   --bench FILE TOP    the bench is FILE with top module TOP
#   --runs ARG ...      the bench runs are the given plusarg strings
# Fails on a description without files or bench, or with a file outside
# rtl/ and tb/ when --copy is given.

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a design description for another bench or sources")
    parser.add_argument("design")
    parser.add_argument("output")
    parser.add_argument("--copy")
    parser.add_argument("--bench", nargs=2, metavar=("FILE", "TOP"))
    parser.add_argument("--runs", nargs="+")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    if not design.get("files") or not isinstance(design.get("bench"), dict):
        sys.exit(f"bench_design: {args.design} has no files or no bench")

    bench = design["bench"]
    if args.bench:
        bench["files"] = [args.bench[0]]
        bench["top"] = args.bench[1]
        bench.pop("inc", None)
    if args.runs:
        bench["plusargs"] = args.runs
    if not bench.get("files") or not bench.get("top") or not bench.get("plusargs"):
        sys.exit(f"bench_design: the bench of {args.design} lacks files, top or runs")

    if args.copy:
        names = design["files"] + bench["files"]
        outside = [name for name in names if not name.startswith(("rtl/", "tb/"))]
        if outside:
            sys.exit("bench_design: files outside rtl/ and tb/: " + " ".join(outside))
        prefix = args.copy.rstrip("/") + "/"
        design["files"] = [prefix + name for name in design["files"]]
        bench["files"] = [prefix + name for name in bench["files"]]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
