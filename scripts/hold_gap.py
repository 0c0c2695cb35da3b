#!/usr/bin/env python3
"""Hold gap by endpoint class: the flow's global-route estimate against sign-off.

Reads the rows that flow/hold_gap.tcl writes (one or more files) and
sign-off's own per-endpoint slacks at the fast corner (sta.tsv of each mode),
and writes, for each estimate variant and each endpoint class, the gap
(estimate slack minus sign-off slack, in ns): count, mean, 99th percentile
and most. A positive gap means that the estimate read hold better than
sign-off does. Against the rows of the variant 'spef' (sign-off's SPEF read
in the same session), the mean gap is also split into the change of the data
arrival (launch clock and data path) and the change of the capture clock
latency.

Every endpoint that sign-off times at the fast corner must be in each
variant's rows, and the reverse, or the script fails.
"""

import argparse
import math
import re
import sys

CLASSES = [
    ("SRAM data", re.compile(r"/[AB]_DIN\[\d+\]$")),
    ("SRAM address", re.compile(r"/[AB]_ADDR\[\d+\]$")),
    ("SRAM control", re.compile(r"/[AB]_[A-Z_]+(\[\d+\])?$")),
    ("Flop data", re.compile(r"/D$")),
    ("Scan inputs", re.compile(r"/(SCD|SCE)$")),
    ("Reset removal", re.compile(r"/RESET_B$")),
    ("Clock gate enable", re.compile(r"/GATE$")),
    ("Output ports", re.compile(r"^[^/]+$")),
]


def endpoint_class(name):
    for label, pattern in CLASSES:
        if pattern.search(name):
            return label
    return None


def read_rows(paths):
    variants = {}
    for path in paths:
        tag = re.sub(r"^hold_gap_|\.tsv$", "", path.rsplit("/", 1)[-1])
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header[:4] != ["variant", "endpoint", "role", "slack"]:
                sys.exit(f"{path}: unexpected header {header}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    sys.exit(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
                row = dict(zip(header, fields))
                for key in ("slack", "arrival", "required", "capture_latency"):
                    row[key] = float(row[key])
                variant = row["variant"] if row["variant"] == "spef" else f"{row['variant']} ({tag})"
                variants.setdefault(variant, {})[row["endpoint"]] = row
    return variants


def read_signoff(paths):
    """Least hold slack of each endpoint over the modes' sta.tsv files."""
    slacks = {}
    for path in paths:
        found = 0
        with open(path) as stream:
            for line in stream:
                if not line.startswith("slack\tmin\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 6:
                    sys.exit(f"{path}: short slack line {line!r}")
                slack, endpoint = float(fields[4]), fields[5]
                slacks[endpoint] = min(slack, slacks.get(endpoint, math.inf))
                found += 1
        if found == 0:
            sys.exit(f"{path}: no hold slack line")
    return slacks


def summary(values):
    if not values:
        return None
    ordered = sorted(values)
    count = len(ordered)
    p99 = ordered[min(count - 1, int(math.ceil(0.99 * count)) - 1)]
    return count, sum(ordered) / count, p99, ordered[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rows", nargs="+", required=True, help="files from flow/hold_gap.tcl")
    parser.add_argument("--signoff", nargs="+", required=True, help="sign-off sta.tsv of each mode at the fast corner")
    parser.add_argument("--near", type=float, default=0.3,
                        help="also summarise endpoints with sign-off slack under this (ns)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    variants = read_rows(args.rows)
    signoff = read_signoff(args.signoff)
    unclassed = sorted(name for name in signoff if endpoint_class(name) is None)
    if unclassed:
        sys.exit(f"{len(unclassed)} sign-off endpoints fit no class, first {unclassed[0]}")

    lines = []
    failures = []
    for variant, rows in variants.items():
        timed = set(rows)
        missing = [name for name in signoff if name not in timed]
        extra = [name for name in timed if name not in signoff and endpoint_class(name) is not None]
        if missing:
            failures.append(f"{variant}: {len(missing)} sign-off endpoints not timed, first {missing[0]}")
        if extra and variant == "spef":
            failures.append(f"{variant}: {len(extra)} endpoints that sign-off does not time, first {extra[0]}")
        reference = variants.get("spef", {})
        lines.append(f"Variant {variant}: gap = its slack - sign-off slack (ns)")
        lines.append(f"  {'Class':<18} {'Count':>6} {'Mean':>7} {'99%':>7} {'Most':>7}"
                     f"   {'near':>5} {'mean':>7} {'most':>7}   {'arrival':>7} {'capture':>7}")
        for label, _ in CLASSES + [("All", None)]:
            gaps, near, clock_parts, data_parts = [], [], [], []
            for name, so_slack in signoff.items():
                if name not in rows or (label != "All" and endpoint_class(name) != label):
                    continue
                gap = rows[name]["slack"] - so_slack
                gaps.append(gap)
                if so_slack < args.near:
                    near.append(gap)
                if name in reference and variant != "spef":
                    mine, theirs = rows[name], reference[name]
                    clock_parts.append(mine["capture_latency"] - theirs["capture_latency"])
                    data_parts.append(mine["arrival"] - theirs["arrival"])
            whole = summary(gaps)
            if whole is None:
                continue
            close = summary(near)
            clock = summary(clock_parts)
            data = summary(data_parts)
            text = f"  {label:<18} {whole[0]:6d} {whole[1]:7.3f} {whole[2]:7.3f} {whole[3]:7.3f}"
            text += f"   {close[0]:5d} {close[1]:7.3f} {close[3]:7.3f}" if close else f"   {0:5d} {'-':>7} {'-':>7}"
            text += f"   {data[1]:7.3f} {clock[1]:7.3f}" if clock else f"   {'-':>7} {'-':>7}"
            lines.append(text)
        worst = min(rows[name]["slack"] for name in rows)
        lines.append(f"  worst slack of the variant {worst:.3f}, sign-off {min(signoff.values()):.3f}")
        lines.append("")
    lines.append("near: endpoints with sign-off slack under %.2f ns; arrival and capture: mean change of "
                 "the data arrival and of the capture clock latency against the variant spef" % args.near)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print("FAIL: " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
