#!/usr/bin/env python3
"""Layers on which two GDS files of the same block differ.

The placed cells (standard cells and macros, named by --cells patterns) are
compared as instances: cell name, origin, rotation and mirror, so that equal
instance lists mean that every layer drawn inside the cells is the same. The
rest, the top cell's own shapes and the via cells of the routing, is
flattened layer by layer and XORed, and texts are compared as sets of
(string, position). The script lists for each layer the shape count of
either file and the area of the XOR, stops on a file without one top cell or
a map line that it cannot read, and fails (exit 1) where the placed cells
differ or a layer named by --same differs, so that a metal-only change is
seen to keep its base layers. Cells named by --free-cells may differ, for a
new implementation on the same floorplan whose macros and top layers stay.
"""

import argparse
import collections
import fnmatch
import sys

import klayout.db as kdb


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


def placed_cells(top, patterns):
    found = collections.Counter()
    for inst in top.each_inst():
        name = inst.cell.name
        if any(fnmatch.fnmatch(name, pattern) for pattern in patterns):
            trans = inst.trans
            found[(name, trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror())] += 1
    return found


def routing_shapes(top, index, patterns):
    shapes = top.begin_shapes_rec(index)
    for pattern in patterns:
        shapes.unselect_cells(pattern)
    return shapes


def texts(layout, top, index, patterns):
    found = set()
    shapes = routing_shapes(top, index, patterns)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_text():
            text = shape.text.transformed(shapes.trans())
            found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("late")
    parser.add_argument("--names", help="the kit's stream map: NAME TYPES LAYER DATATYPE")
    parser.add_argument("--same", nargs="*", default=[],
                        help="layers (NAME or LAYER/DATATYPE) that must not differ")
    parser.add_argument("--cells", nargs="+", default=["sg13g2_*", "RM_IHPSG13_*"],
                        help="name patterns of the placed cells")
    parser.add_argument("--free-cells", nargs="*", default=[],
                        help="name patterns of placed cells that may differ")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = {}
    if args.names:
        layers = {}
        for line in open(args.names):
            words = line.split()
            if line.startswith("#") or len(words) != 4:
                continue
            if not (words[2].isdigit() and words[3].isdigit()):
                sys.exit(f"mask_diff: unreadable map line {line.strip()!r}")
            entry = layers.setdefault(f"{words[2]}/{words[3]}", [words[0], set()])
            entry[1].update(words[1].split(","))
        for key, (layer, kinds) in layers.items():
            if layer == "NAME":
                names[key] = sorted(kinds)[0].split("/")[0] + ".text"
            elif kinds & {"NET", "SPNET", "VIA"}:
                names[key] = layer
            elif "PIN" in kinds:
                names[key] = layer + ".pin"
            else:
                names[key] = f"{layer}.{sorted(kinds)[0].lower()}"

    base, base_top = load(args.base)
    late, late_top = load(args.late)
    if base.dbu != late.dbu:
        sys.exit(f"mask_diff: database units differ ({base.dbu}, {late.dbu})")

    cells = [placed_cells(top, args.cells) for top in (base_top, late_top)]
    cells_moved = sum(((cells[0] - cells[1]) + (cells[1] - cells[0])).values())
    fixed = [collections.Counter({key: count for key, count in found.items()
                                  if not any(fnmatch.fnmatch(key[0], pattern) for pattern in args.free_cells)})
             for found in cells]
    fixed_moved = sum(((fixed[0] - fixed[1]) + (fixed[1] - fixed[0])).values())
    if not cells[0]:
        sys.exit(f"mask_diff: no placed cell matches {args.cells}")

    keys = sorted({(info.layer, info.datatype) for layout in (base, late) for info in layout.layer_infos()})
    rows = []
    for layer, datatype in keys:
        key = f"{layer}/{datatype}"
        indices = [layout.find_layer(layer, datatype) for layout in (base, late)]
        regions = []
        labels = []
        for layout, top, index in ((base, base_top, indices[0]), (late, late_top, indices[1])):
            if index is None:
                regions.append(kdb.Region())
                labels.append(set())
                continue
            region = kdb.Region(routing_shapes(top, index, args.cells))
            region.merged_semantics = True
            regions.append(region)
            labels.append(texts(layout, top, index, args.cells))
        xor = (regions[0] ^ regions[1]).merged()
        area = xor.area() * base.dbu * base.dbu
        text_diff = len(labels[0] ^ labels[1])
        rows.append((key, names.get(key, ""), regions[0].count(), regions[1].count(), area,
                     len(labels[0]), text_diff))

    differing = [row for row in rows if row[4] > 0 or row[6] > 0]
    with open(args.output, "w") as stream:
        stream.write(f"# Layers of {args.base} against {args.late}, written by scripts/mask_diff.py\n")
        stream.write(f"# Placed cells: {sum(cells[0].values())} and {sum(cells[1].values())}, "
                     f"{cells_moved} not in both at the same place\n")
        stream.write("# Layers: the top cell and the routing's via cells, placed cells left out\n")
        stream.write(f"# {'layer':<8} {'name':<14} {'shapes base':>12} {'shapes late':>12} "
                     f"{'XOR um2':>12} {'texts':>7} {'texts moved':>11}\n")
        for key, name, count_base, count_late, area, text_count, text_diff in rows:
            stream.write(f"  {key:<8} {name:<14} {count_base:12d} {count_late:12d} {area:12.3f} "
                         f"{text_count:7d} {text_diff:11d}\n")
    print(f"mask_diff: {sum(cells[0].values())} placed cells, {cells_moved} not in both at the same place")
    print(f"mask_diff: {len(rows)} layers, {len(differing)} differ: "
          + ", ".join(f"{row[1] or row[0]}" for row in differing))
    bad = [row for row in differing if row[0] in args.same or (row[1] and row[1] in args.same)]
    if bad:
        print("mask_diff: layers that must stay the same differ: " + ", ".join(row[1] or row[0] for row in bad))
    if fixed_moved:
        print("mask_diff: the placed cells differ")
    elif cells_moved:
        print(f"mask_diff: only cells matching {args.free_cells} differ, "
              f"{sum(fixed[0].values())} others in the same places")
    if bad or fixed_moved:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
