#!/usr/bin/env python3
"""Bars of a metal-only change, from the ECO stage's report (eco.rpt).

The late revision is a metal-only change on the base revision's cells, so
no instance may be added, removed, resized or moved; spare cells may be
reconnected, and are counted. A missing or unreadable figure fails.
"""

import argparse
import re
import sys

FIGURES = ["Instances added", "Instances removed", "Instances resized", "Instances moved",
           "Instances disturbed", "Spares reconnected", "Registers added"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    args = parser.parse_args()

    values = {}
    for line in open(args.report):
        for figure in FIGURES:
            match = re.match(re.escape(figure) + r"\s+(\S+)\s*$", line)
            if match:
                if not match.group(1).isdigit():
                    sys.exit(f"eco-count: {figure} reads {match.group(1)!r} in {args.report}")
                values[figure] = int(match.group(1))
    missing = [figure for figure in FIGURES if figure not in values]
    if missing:
        sys.exit(f"eco-count: no {', '.join(missing)} in {args.report}")
    changed = {figure: values[figure] for figure in FIGURES[:5] + FIGURES[6:] if values[figure] != 0}
    if changed:
        sys.exit("eco-count: not metal-only: " + ", ".join(f"{k} {v}" for k, v in changed.items()))
    print(f"eco-count: 0 instances added, removed, resized or moved; "
          f"{values['Spares reconnected']} spare cells reconnected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
