#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Sign-off power by group, module and macro
# ============================================================================

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

GROUPS = ("macro", "clock", "sequential", "combinational")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def module_of(name):
    """The module an instance belongs to, or the flow step that added it."""
    name = name.replace("\\", "")
    if name.startswith(("clkbuf_", "clkload", "clknet_")) or "_root" in name and name.startswith(("core_clk", "reg_clk")):
        return "clock tree"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith(("FILLER_", "ANTENNA_", "TAP_")):
        return "fill and antenna cells"
    parts = name.split(".")
    if len(parts) == 1:
        return "top level and repair"
    if parts[0] == "u_cache_core" and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def read_enables(path):
    """{instance: (reads, writes, enabled cycles)} and the workload's cycles."""
    counts, cycles = {}, set()
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            try:
                counts[row["instance"]] = (int(row["reads"]), int(row["writes"]), int(row["enabled"]))
                cycles.add(int(row["cycles"]))
            except (KeyError, ValueError, TypeError):
                fail(f"{path}: unreadable line {rows.line_num}")
    if len(cycles) != 1 or not counts:
        fail(f"{path} gives no single cycle count or no macro")
    return counts, cycles.pop()


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group, module and macro")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the same run")
    parser.add_argument("--enables", help="each macro's reads and writes on the workload")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        figures = {key: report["figures"][f"{key}_power_mw"] for key in ("internal", "switching", "leakage") + GROUPS}
        total = report["figures"]["power_mw"]
        corner = re.search(r"corner (\S+)", next(item["text"] for item in report["checks"]["power"]["items"]
                                                 if item["name"] == "total"))[1]
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        fail(f"{args.report}: no power figures ({error})")

    # Instances by module and macro
    modules = defaultdict(float)
    macros = {}
    summed = 0.0
    with open(args.instances) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            try:
                milliwatts = float(row["total_w"]) * 1000.0
                name, cell = row["instance"], row["cell"]
            except (KeyError, ValueError, TypeError):
                fail(f"{args.instances}: unreadable line {rows.line_num}")
            summed += milliwatts
            if cell.startswith("RM_"):
                macros[name.replace("\\", "")] = (cell, milliwatts)
            else:
                modules[module_of(name)] += milliwatts
    if abs(summed - total) > 0.01 * total:
        fail(f"the instances add up to {summed:.2f} mW, the run's total is {total:.2f} mW")
    if len(macros) != 14:
        fail(f"{len(macros)} macros in {args.instances}, not 14")

    lines = [f"power {total:.2f} mW at {corner} ({args.report})", ""]
    lines.append(f"{'group':<24} {'mW':>8} {'share':>7}")
    for key in GROUPS + ("leakage",):
        lines.append(f"{key:<24} {figures[key]:>8.2f} {100 * figures[key] / total:>6.1f}%")
    lines.append("")
    lines.append(f"{'module (standard cells)':<34} {'mW':>8} {'share':>7}")
    for name, milliwatts in sorted(modules.items(), key=lambda entry: -entry[1]):
        lines.append(f"{name:<34} {milliwatts:>8.2f} {100 * milliwatts / total:>6.1f}%")

    # Macros, with the workload's enables where given
    enables, cycles = read_enables(args.enables) if args.enables else ({}, None)
    lines.append("")
    header = f"{'macro':<70} {'mW':>7}"
    if enables:
        header += f" {'reads':>8} {'writes':>8} {'enabled':>8}"
    lines.append(header)
    for name, (cell, milliwatts) in sorted(macros.items()):
        line = f"{name:<70} {milliwatts:>7.3f}"
        if enables:
            if name not in enables:
                fail(f"{args.enables} has no count for {name}")
            reads, writes, enabled = enables[name]
            line += f" {reads:>8} {writes:>8} {100 * enabled / cycles:>7.1f}%"
        lines.append(line)
    if cycles:
        lines.append(f"workload cycles {cycles}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
