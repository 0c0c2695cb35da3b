#!/usr/bin/env python3
# =============================================================================
# scope.py  Registers that a paired equivalence run finds changed
# =============================================================================

import argparse
import json
import re
import sys


def fail(message):
    sys.exit(f"equiv-scope: {message}")


def main():
    parser = argparse.ArgumentParser(description="Registers that a paired equivalence run finds changed")
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("--expect", nargs="+", required=True, help="register names that must differ, and no other")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        verdict = report["verdict"]
        exit_code = report["exit_code"]
        comparison = report["comparison"]
        differences = comparison["differences"]
        truncated = comparison["differences_truncated"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.report} cannot be read: {error!r}")

    # A register's next state shows as NAME$CELL:data on both sides
    if verdict != "NOT-EQUIVALENT" or exit_code != 1:
        fail(f"verdict {verdict} (exit {exit_code}), where only a difference answers the scope")
    if truncated:
        fail("the list of differences is cut short")
    changed = []
    for difference in differences:
        golden = difference.get("golden", "")
        candidate = difference.get("candidate", "")
        match = re.fullmatch(r"(.+?)(\$[^:]*)?:data", golden)
        if not match or golden != candidate:
            fail(f"a difference that is no paired register's next state: {golden} against {candidate}")
        changed.append(match.group(1))
    if sorted(changed) != sorted(args.expect):
        fail(f"registers that differ: {', '.join(sorted(changed)) or 'none'}; "
             f"expected exactly {', '.join(sorted(args.expect))}")

    with open(args.output, "w") as stream:
        stream.write(f"# Written by tools/equiv/scope.py from {args.report}\n")
        stream.write(f"verdict {verdict}, registers paired by name, {comparison['compare_points_compared']} points compared\n")
        for difference in differences:
            stream.write(f"differs {difference['golden']} in frame {difference.get('frames', '-')}\n")
    print(f"equiv-scope: exactly {len(changed)} registers differ: {', '.join(sorted(changed))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
