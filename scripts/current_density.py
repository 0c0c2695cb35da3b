#!/usr/bin/env python3
# ============================================================================
# current_density.py  Supply grid currents against the DC limits
# ============================================================================

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict

BUCKET_UM = 20.0
TOLERANCE_UM = 0.002
VIA_REACH_UM = 3.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    """Layers in stack order: name, type, minimum width and DC limit."""
    layers, current, statement = [], None, []
    text = re.sub(r"#[^\n]*", "", open(path).read())
    for word in text.replace(";", " ; ").split():
        if word != ";":
            statement.append(word)
            if statement[0] == "LAYER" and len(statement) == 2:
                current = {"name": statement[1], "type": None, "width": None, "limit": None}
                layers.append(current)
                statement = []
            elif statement[0] == "END" and len(statement) == 2:
                if current and statement[1] == current["name"]:
                    current = None
                statement = []
            continue
        if current is not None and statement:
            if statement[0] == "TYPE":
                current["type"] = statement[1]
            elif statement[0] == "WIDTH" and len(statement) == 2 and current["width"] is None:
                current["width"] = float(statement[1])
            elif statement[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and len(statement) == 3:
                current["limit"] = float(statement[2])
        statement = []
    stack = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    if not any(layer["limit"] for layer in stack):
        fail(f"{path} gives no DCCURRENTDENSITY AVERAGE")
    return stack


# ----------------------------------------------------------------------------
# Grid shapes
# ----------------------------------------------------------------------------

class Shapes:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, key, box, value):
        x_min, y_min, x_max, y_max = box
        for i in range(int(x_min // BUCKET_UM), int(x_max // BUCKET_UM) + 1):
            for j in range(int(y_min // BUCKET_UM), int(y_max // BUCKET_UM) + 1):
                self.buckets[(key, i, j)].append((box, value))

    def near(self, key, x, y):
        return self.buckets.get((key, int(x // BUCKET_UM), int(y // BUCKET_UM)), [])


def inside(box, x, y, margin=TOLERANCE_UM):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def read_shapes(path):
    wires, vias, count = Shapes(), Shapes(), 0
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            try:
                box = tuple(float(row[key]) for key in ("x_min", "y_min", "x_max", "y_max"))
                if row["kind"] in ("wire", "pin"):
                    wires.add((row["net"], row["layer"]), box, (box[2] - box[0], box[3] - box[1]))
                elif row["kind"] == "via":
                    vias.add((row["net"], row["bottom"], row["top"]), box, (int(row["cuts"]), float(row["cut_area"])))
                else:
                    raise ValueError(row["kind"])
            except (KeyError, ValueError, TypeError) as error:
                fail(f"{path}: unreadable line {rows.line_num} ({error})")
            count += 1
    if count == 0:
        fail(f"{path} holds no shape")
    return wires, vias


# ----------------------------------------------------------------------------
# Currents
# ----------------------------------------------------------------------------

def judge(net, path, stack, wires, vias, worst, counts, area_worst):
    level = {layer["name"]: index for index, layer in enumerate(stack)}
    rows = 0
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1].strip() != "Current":
            fail(f"{path}: not a current file of the grid solver")
        for line in reader:
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = line
                x0, y0, x1, y1, amperes = map(float, (x0, y0, x1, y1, amperes))
            except ValueError:
                fail(f"{path}: unreadable line {reader.line_num}")
            if layer0 not in level or layer1 not in level:
                fail(f"{path}: line {reader.line_num} names a layer that the technology LEF lacks")
            milliamps = abs(amperes) * 1000.0
            rows += 1

            # Wire segment: a shape that holds both ends carries the current
            # over at least its own width across the segment; with one end
            # held, the narrowest such shape counts
            if layer0 == layer1:
                layer = stack[level[layer0]]
                across = (lambda size: size[1]) if abs(y1 - y0) <= TOLERANCE_UM else \
                         (lambda size: size[0]) if abs(x1 - x0) <= TOLERANCE_UM else min
                both = [across(size) for box, size in wires.near((net, layer0), x0, y0)
                        if inside(box, x0, y0) and inside(box, x1, y1)]
                either = [across(size) for x, y in ((x0, y0), (x1, y1))
                          for box, size in wires.near((net, layer0), x, y) if inside(box, x, y)]
                if both:
                    width, kind = max(both), "on a wire"
                elif either:
                    width, kind = min(either), "one end on a wire"
                else:
                    width, kind = layer["width"], "at minimum width"
                if not width:
                    fail(f"{path}: line {reader.line_num} has no width on {layer0}")
                ratio = milliamps / width / layer["limit"]
                name, figure = layer0, f"{milliamps / width:.4f} mA/um over {width:g} um"

            # Via: current over the cuts of the array that joins the two nodes
            else:
                low, high = sorted((layer0, layer1), key=level.get)
                if level[high] - level[low] != 2:
                    fail(f"{path}: line {reader.line_num} joins {low} and {high}, which no single cut layer joins")
                cut = stack[level[low] + 1]
                found = [value for x, y in ((x0, y0), (x1, y1))
                         for box, value in vias.near((net, low, high), x, y) if inside(box, x, y)]
                if not found:
                    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
                    close = [(math.hypot((box[0] + box[2]) / 2 - middle_x, (box[1] + box[3]) / 2 - middle_y), value)
                             for box, value in vias.near((net, low, high), middle_x, middle_y)]
                    close = [entry for entry in close if entry[0] <= VIA_REACH_UM]
                    found = [min(close)[1]] if close else []
                if found:
                    (cuts, area), kind = min(found), "on an array"
                else:
                    (cuts, area), kind = (1, 0.0), "as one cut"
                ratio = milliamps / cuts / cut["limit"]
                name, figure = cut["name"], f"{milliamps / cuts:.4f} mA a cut over {cuts} cuts"
                if area > 0:
                    area_worst[name] = max(area_worst[name], milliamps / cuts / area / cut["limit"])

            if not cut_limit_known(stack, name):
                fail(f"{path}: {name} has no DCCURRENTDENSITY")
            counts[(name, kind)] += 1
            if ratio > worst[name][0]:
                worst[name] = (ratio, f"{net} {layer0} ({x0:g}, {y0:g}) to {layer1} ({x1:g}, {y1:g}): {figure}")
    if rows == 0:
        fail(f"{path} holds no current")
    return rows


def cut_limit_known(stack, name):
    return any(layer["name"] == name and layer["limit"] for layer in stack)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Supply grid currents against the technology LEF's DC limits")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--shapes", required=True, help="grid shapes (flow/grid_shapes.tcl)")
    parser.add_argument("--currents", required=True, nargs="+", metavar="NET=CSV", help="the solver's current files")
    parser.add_argument("--report", help="report.json of the run that gave the currents")
    parser.add_argument("--other", nargs="*", default=[], help="report.json of the same design at other corners")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    stack = read_lef(args.lef)
    limits = {layer["name"]: layer["limit"] for layer in stack}
    wires, vias = read_shapes(args.shapes)
    worst = defaultdict(lambda: (0.0, ""))
    counts = defaultdict(int)
    area_worst = defaultdict(float)
    lines = []

    # The corner of the currents must draw the most
    if args.report:
        draws = {}
        for path in [args.report] + args.other:
            try:
                report = json.load(open(path))
                power = report["figures"]["power_mw"]
                corner = re.search(r"corner (\S+)", next(item["text"] for item in report["checks"]["power"]["items"]
                                                         if item["name"] == "total"))[1]
                volts = float(re.search(r"_(\d+)p(\d+)V_", corner)[0][1:-2].replace("p", "."))
            except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
                fail(f"{path}: no power figure and corner ({error})")
            draws[path] = (power / volts, corner, power)
            lines.append(f"corner {corner}: {power:.2f} mW at {volts:g} V, {power / volts:.2f} mA")
        if max(draws.values())[0] > draws[args.report][0]:
            fail(f"{draws[args.report][1]} is not the corner that draws the most: " + "; ".join(lines))

    rows = 0
    for entry in args.currents:
        net, _, path = entry.partition("=")
        if not path:
            fail(f"{entry} is not NET=CSV")
        rows += judge(net, path, stack, wires, vias, worst, counts, area_worst)

    # Worst ratio by layer
    lines.append(f"{rows} segments and vias of {', '.join(entry.split('=')[0] for entry in args.currents)}")
    lines.append(f"{'layer':<10} {'limit':>8} {'worst':>7}  where")
    failed = []
    for layer in stack:
        name = layer["name"]
        if name not in worst:
            continue
        ratio, where = worst[name]
        unit = "mA/um" if layer["type"] == "ROUTING" else "mA/cut"
        lines.append(f"{name:<10} {limits[name]:>5g} {unit:<6} {ratio:>6.3f}  {where}")
        if ratio > 1.0:
            failed.append(f"{name} at {ratio:.3f} of its limit")
    for name, ratio in sorted(area_worst.items()):
        lines.append(f"{name:<10} read per um2 of cut, which this check does not take: worst ratio {ratio:.3f}")
    for (name, kind), count in sorted(counts.items()):
        lines.append(f"judged {kind:<18} {name:<10} {count}")
    overall = max(ratio for ratio, _ in worst.values())
    lines.append(f"worst ratio {overall:.4f}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        fail("current over the DC limit: " + ", ".join(failed))
    print(f"PASS: current density within the DC limits, worst ratio {overall:.4f}")


if __name__ == "__main__":
    main()
