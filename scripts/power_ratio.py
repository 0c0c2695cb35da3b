#!/usr/bin/env python3
# ============================================================================
# power_ratio.py  Workload power of a revision against its reference
# ============================================================================

import argparse
import json
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def power_of(path):
    """Total power, corner, workload test and its length of one sign-off run."""
    try:
        report = json.load(open(path))
        total = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
        milliwatts = report["figures"]["power_mw"]
        workload_ns = report["figures"]["workload_ns"]
        test, corner = re.search(r"on the run (\S+), mode \S+, corner (\S+)", total).groups()
    except (OSError, ValueError, KeyError, TypeError, StopIteration, AttributeError) as error:
        fail(f"{path}: no power figure, workload or corner ({error})")
    if report["checks"]["power"]["status"] != "pass":
        fail(f"{path}: the power check did not pass")
    return milliwatts, corner, test, workload_ns


def main():
    parser = argparse.ArgumentParser(description="Workload power of a revision against its reference")
    parser.add_argument("--revision", required=True, help="report.json of the revision")
    parser.add_argument("--reference", required=True, help="report.json of the reference")
    parser.add_argument("--max", type=float, required=True, help="largest ratio allowed")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    power, corner, test, length = power_of(args.revision)
    reference, reference_corner, reference_test, reference_length = power_of(args.reference)
    if (corner, test) != (reference_corner, reference_test):
        fail(f"the runs differ: {test} at {corner} against {reference_test} at {reference_corner}")
    if abs(length - reference_length) > 0.01 * reference_length:
        fail(f"the workloads differ in length: {length:.0f} ns against {reference_length:.0f} ns")

    ratio = power / reference
    line = (f"{power:.2f} mW against {reference:.2f} mW, {100 * ratio:.1f}% (at most {100 * args.max:.0f}%), "
            f"{test} at {corner}")
    with open(args.output, "w") as handle:
        handle.write(line + "\n")
    if ratio > args.max:
        fail(line)
    print(f"PASS: {line}")


if __name__ == "__main__":
    main()
