#!/usr/bin/env python3
"""Nets whose wiring differs between two routed DEFs of the same block.

Each regular net's connections and routing statements are read from the
NETS section of both files. A net's routing is compared as the set of its
segments (each ROUTED, FIXED, COVER or NEW statement with its layer, points
and vias), so that a net written in another order but with the same shapes
counts as the same. Nets are listed that exist in one file only, whose
connections differ, or whose segments differ; --group names port patterns,
and nets that connect to a matching port are counted as that group.

The script stops (exit 2) on a file without a NETS section, a net that does
not end, or a count that disagrees with the section's header, and fails
(exit 1) where more nets of a group differ than --group-max allows.
"""

import argparse
import fnmatch
import re
import sys

SEGMENT_START = re.compile(r"^(?:\+\s*)?(ROUTED|FIXED|COVER|NEW)\b")


def fail(message):
    print(f"net_route_diff: {message}", file=sys.stderr)
    sys.exit(2)


def read_nets(path):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^NETS\s+(\d+)\s*;\s*$(.*?)^END NETS\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no NETS section")
    declared = int(match.group(1))
    body = match.group(2)
    nets = {}
    statements = [s.strip() for s in body.split(";")]
    if statements and statements[-1] == "":
        statements.pop()
    for statement in statements:
        if not statement.startswith("-"):
            fail(f"{path}: a net statement does not start with '-': {statement[:60]!r}")
        tokens = statement[1:].split(None, 1)
        if not tokens:
            fail(f"{path}: a net without a name")
        name = tokens[0]
        rest = tokens[1] if len(tokens) > 1 else ""
        # Connections come before the first '+'
        head, _, options = rest.partition("+")
        connections = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        segments = set()
        current = None
        for line in ("+" + options).split("\n") if options else []:
            line = line.strip()
            found = SEGMENT_START.match(line)
            if found:
                if current is not None:
                    segments.add(current)
                body_text = line[found.end():].strip()
                current = " ".join(body_text.split())
            elif line.startswith("+"):
                if current is not None:
                    segments.add(current)
                current = None
            elif current is not None and line:
                current += " " + " ".join(line.split())
        if current is not None:
            segments.add(current)
        if name in nets:
            fail(f"{path}: net {name} appears twice")
        nets[name] = (connections, frozenset(segments))
    if len(nets) != declared:
        fail(f"{path}: NETS {declared} declared, {len(nets)} read")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=PATTERN[,PATTERN]",
                        help="a group of nets: those connected to a port matching a pattern")
    parser.add_argument("--group-max", action="append", default=[], metavar="NAME=COUNT",
                        help="fail when more nets of the group differ")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    groups = {}
    for item in args.group:
        name, _, patterns = item.partition("=")
        if not name or not patterns:
            fail(f"bad --group {item!r}")
        groups[name] = patterns.split(",")
    limits = {}
    for item in args.group_max:
        name, _, count = item.partition("=")
        if name not in groups or not count.isdigit():
            fail(f"bad --group-max {item!r}")
        limits[name] = int(count)

    def group_of(connections):
        ports = [pin for inst, pin in connections if inst == "PIN"]
        return [name for name, patterns in groups.items()
                if any(fnmatch.fnmatchcase(port, p) for port in ports for p in patterns)]

    rows = []
    for name in sorted(set(before) | set(after)):
        if name not in before:
            rows.append(("added", name, after[name][0]))
        elif name not in after:
            rows.append(("removed", name, before[name][0]))
        elif before[name][0] != after[name][0]:
            rows.append(("connections", name, after[name][0] | before[name][0]))
        elif before[name][1] != after[name][1]:
            rows.append(("wiring", name, after[name][0]))

    group_members = {name: 0 for name in groups}
    group_changed = {name: [] for name in groups}
    for name, (connections, _) in before.items():
        for group in group_of(connections):
            group_members[group] += 1
    for kind, name, connections in rows:
        for group in group_of(connections):
            group_changed[group].append(name)

    lines = [f"# Nets of {args.after} against {args.before}",
             f"nets before {len(before)}, after {len(after)}, differing {len(rows)}"]
    for kind in ("added", "removed", "connections", "wiring"):
        lines.append(f"{kind:12s} {sum(1 for row in rows if row[0] == kind)}")
    status = 0
    for group in groups:
        changed = len(group_changed[group])
        verdict = ""
        if group in limits:
            verdict = " pass" if changed <= limits[group] else " FAIL"
            if changed > limits[group]:
                status = 1
        lines.append(f"group {group}: {group_members[group]} nets, {changed} differ"
                     + (f" (at most {limits[group]}){verdict}" if group in limits else ""))
    for kind, name, connections in rows:
        tags = ",".join(group_of(connections))
        lines.append(f"{kind:12s} {name}" + (f"  [{tags}]" if tags else ""))
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6 + len(groups)]))
    sys.exit(status)


if __name__ == "__main__":
    main()
