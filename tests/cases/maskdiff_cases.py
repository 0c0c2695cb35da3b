#!/usr/bin/env python3
"""Writes the test inputs of scripts/mask_diff.py into a build folder.

Three small GDS files of one top cell that places a cell sg13g2_inv_1 and
draws a Metal2 wire (layer 10/0): base.gds; late_good.gds, which adds a
Metal3 wire (30/0) and keeps the cell, so that only Metal3 differs; and
late_bad.gds, which moves the cell by one site, which must fail. GDS files
are not committed, so this generator is.
"""

import sys

import klayout.db as kdb


def write(path, cell_x, metal3):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("sg13g2_inv_1")
    cell.shapes(layout.layer(6, 0)).insert(kdb.Box(0, 0, 1440, 3780))
    top = layout.create_cell("maskdiff")
    top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(cell_x, 0)))
    top.shapes(layout.layer(10, 0)).insert(kdb.Box(0, 1000, 20000, 1200))
    if metal3:
        top.shapes(layout.layer(30, 0)).insert(kdb.Box(5000, 0, 5200, 9000))
    layout.write(path)


def main():
    folder = sys.argv[1]
    write(f"{folder}/maskdiff_base.gds", 0, False)
    write(f"{folder}/maskdiff_late_good.gds", 0, True)
    write(f"{folder}/maskdiff_late_bad.gds", 480, True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
