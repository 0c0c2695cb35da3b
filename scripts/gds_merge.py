# =============================================================================
# gds_merge.py  Stream the routed DEF with the kit's cell layouts
# =============================================================================

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the GDS of its cells.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", dest="map_file", required=True, help="DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files, technology first")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--output", required=True, help="merged GDS")
    return parser.parse_args()


def count_def_pins(def_file):
    with open(def_file) as stream:
        for line in stream:
            match = re.match(r"\s*PINS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    return None


def main():
    arguments = parse_arguments()
    failures = []

    # DEF reader settings
    # LEF and map paths are given absolute, because the technology's own
    # paths count from the DEF's folder and a miss there only drops the vias
    # with a warning
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.map_file = arguments.map_file
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"gds_merge: the DEF gives {len(top_cells)} top cells")
    top = top_cells[0]

    # Cell abstracts from LEF are emptied, then filled from the GDS files.
    # Vias drawn from the DEF stay as they are.
    via_prefix = config.via_cellname_prefix
    abstract_names = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith(via_prefix):
            continue
        abstract_names.add(cell.name)
        cell.clear()

    for gds_file in arguments.gds:
        layout.read(gds_file)

    # Checks on the merged layout
    allow_empty = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    used = set(top.called_cells())
    via_cells = 0
    for index in used:
        cell = layout.cell(index)
        if cell.name.startswith(via_prefix):
            via_cells += 1
        if cell.is_empty() and not (allow_empty and allow_empty.match(cell.name)):
            failures.append(f"cell {cell.name} has no layout")
    missing = sorted(name for name in abstract_names if layout.cell(name) is None or layout.cell(name).is_empty())
    for name in missing:
        failures.append(f"no GDS for {name}")
    if via_cells == 0:
        failures.append("the DEF gave no vias, so its LEF files were not found")

    # Every port of the DEF keeps a label on its pin layer
    label_count = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != 25:
            continue
        label_count += sum(1 for shape in top.shapes(layer_index).each() if shape.is_text())
    pin_count = count_def_pins(arguments.def_file)
    if pin_count is None:
        failures.append("the DEF has no PINS section")
    elif label_count < pin_count:
        failures.append(f"{label_count} pin labels for {pin_count} DEF pins")

    print(f"cells used {len(used)}, via cells {via_cells}, pin labels {label_count} of {pin_count}")
    if failures:
        for failure in failures[:40]:
            print(f"GDS-FAIL: {failure}")
        print(f"gds_merge: {len(failures)} failure(s)")
        sys.exit(1)

    save_options = db.SaveLayoutOptions()
    save_options.select_cell(top.cell_index())
    layout.write(arguments.output, save_options)
    print(f"gds_merge: wrote {arguments.output} ({top.name})")


if __name__ == "__main__":
    main()
