# =============================================================================
# handoff_tables.py  Integration tables and the read-back run record
# =============================================================================

import argparse
import csv
import hashlib
import json
import re
import sys
import textwrap
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

import klayout.db as db

REVISIONS = ("base", "late")
TITLES = {"base": "Base revision", "late": "Late revision"}


class ReadError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the hand-off read-back record from built results.")
    parser.add_argument("--readback", required=True, help="read-back folder of the base revision")
    parser.add_argument("--late-readback", required=True, help="read-back folder of the late revision")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the base revision")
    parser.add_argument("--late-signoff", required=True, help="sign-off folder of the late revision")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base revision")
    parser.add_argument("--late-def", required=True, help="routed DEF of the late revision")
    parser.add_argument("--gds", required=True, help="GDS of the base revision")
    parser.add_argument("--late-gds", required=True, help="GDS of the late revision")
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--base-run", required=True, help="name of the base revision's sign-off run")
    parser.add_argument("--late-run", required=True, help="name of the late revision's sign-off run")
    parser.add_argument("--output", required=True, help="run record to write")
    return parser.parse_args()


# =============================================================================
# Readers
# =============================================================================

def require(path):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"{path} is missing")
    return path


def read_summary(folder):
    """Inputs, result rows and verdict of one read-back summary."""
    summary = {"inputs": [], "rows": [], "revision": None}
    for number, line in enumerate(require(Path(folder) / "summary.txt").read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "revision" and len(fields) == 2:
            summary["revision"] = fields[1]
        elif fields[0] == "input" and len(fields) == 3:
            summary["inputs"].append((fields[1], fields[2]))
        elif len(fields) == 8:
            keys = ("check", "corner", "item", "value", "reference", "difference", "tolerance", "verdict")
            summary["rows"].append(dict(zip(keys, fields)))
        else:
            raise ReadError(f"{folder}/summary.txt line {number} is not understood: {line!r}")
    if summary["revision"] is None or not summary["rows"]:
        raise ReadError(f"{folder}/summary.txt holds no revision or no results")
    return summary


def read_pins(path):
    """Pin shapes by name, with the outline and database units."""
    pins = defaultdict(list)
    directions = {}
    outline = None
    units = None
    for line in require(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "#dbu":
            units = int(float(fields[1]))
        elif fields[0] == "#outline":
            outline = tuple(int(value) for value in fields[1:5])
        elif len(fields) == 7:
            name, direction, layer = fields[:3]
            directions[name] = direction
            pins[name].append((layer, *(int(value) for value in fields[3:7])))
        else:
            raise ReadError(f"{path}: line not understood: {line!r}")
    if outline is None or units is None or not pins:
        raise ReadError(f"{path} has no outline, units or pins")
    return {"pins": pins, "directions": directions, "outline": outline, "units": units}


def read_obstructions(path):
    obstructions = []
    for line in require(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            raise ReadError(f"{path}: line not understood: {line!r}")
        obstructions.append((fields[0], *(int(value) for value in fields[1:])))
    if not obstructions:
        raise ReadError(f"{path} lists no obstruction")
    return obstructions


def read_supply_extent(path):
    """Extent of the supply wires over all layers, in database units."""
    boxes = []
    for line in require(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            raise ReadError(f"{path}: line not understood: {line!r}")
        boxes.append(tuple(int(value) for value in fields[1:]))
    if not boxes:
        raise ReadError(f"{path} lists no supply wire")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_rows(def_file):
    """Extent of the cell rows of a DEF, in database units."""
    rows = []
    with open(require(def_file)) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if match:
                rows.append(tuple(int(value) for value in match.groups()))
    if len(rows) < 2:
        raise ReadError(f"{def_file} has no rows")
    heights = sorted({y for _, y, *_ in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    left = min(x for x, *_ in rows)
    right = max(x + count * step for x, _, count, _, step, _ in rows)
    return left, heights[0], right, heights[-1] + pitch


def read_report(folder):
    report = json.loads(require(Path(folder) / "report.json").read_text())
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise ReadError(f"{folder}/report.json has no {key}")
    return report


def check_item(report, check, item):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == item:
            return entry["text"]
    raise ReadError(f"sign-off report has no item {check}/{item}")


def strap_currents(current_file, straps, units):
    """Current into each TopMetal2 strap through the vias below it, in mA."""
    currents = [0.0] * len(straps)
    with open(require(current_file)) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if header[:1] != ["Node0 Layer"] or header[-1] != "Current":
            raise ReadError(f"{current_file}: header not understood")
        for row in reader:
            if {row[0], row[3]} != {"TopMetal1", "TopMetal2"}:
                continue
            y = float(row[2] if row[0] == "TopMetal2" else row[5]) * units
            for index, (_, _, low, _, high) in enumerate(straps):
                if low <= y <= high:
                    currents[index] += abs(float(row[6])) * 1000.0
                    break
            else:
                raise ReadError(f"{current_file}: via at y {row[2]} um lies on no strap")
    return currents


def ir_log(log_file):
    text = require(log_file).read_text()
    values = {}
    for key, pattern in (("watts", r"Total power\s*:\s*(\S+) W"), ("volts", r"Supply voltage\s*:\s*(\S+) V")):
        match = re.search(pattern, text)
        if not match:
            raise ReadError(f"{log_file}: no {key}")
        values[key] = float(match.group(1))
    return values


def fill_layers(layer_file):
    """GDS layer and datatype of the kit's filler and no-fill layers."""
    found = {}
    for properties in ElementTree.parse(require(layer_file)).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if match and re.search(r"\.(filler|nofill)$", name):
            found[name] = (int(match.group(1)), int(match.group(2)))
    if not found:
        raise ReadError(f"{layer_file} names no filler layer")
    return found


def gds_facts(gds_file, layers):
    layout = db.Layout()
    layout.read(str(require(gds_file)))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReadError(f"{gds_file} has {len(tops)} top cells")
    top = tops[0]
    counts = {}
    for name, (layer, datatype) in layers.items():
        index = layout.find_layer(layer, datatype)
        count = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
        counts[name] = count
    box = top.dbbox()
    return {"top": top.name, "box": (box.left, box.bottom, box.right, box.top), "counts": counts}


def sha256(path):
    digest = hashlib.sha256()
    with open(require(path), "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# =============================================================================
# Pin tables
# =============================================================================

def split_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_place(shapes, outline):
    """Edge, layer and position along the edge (database units) of a pin."""
    layer, x1, y1, x2, y2 = shapes[0]
    left, bottom, right, top = outline
    if y2 == top:
        return "North", layer, (x1 + x2) / 2
    if y1 == bottom:
        return "South", layer, (x1 + x2) / 2
    if x1 == left:
        return "West", layer, (y1 + y2) / 2
    if x2 == right:
        return "East", layer, (y1 + y2) / 2
    raise ReadError(f"pin shape {shapes[0]} touches no edge")


def bus_rows(pin_data):
    """One row per scalar pin or bus, signal pins only."""
    units = pin_data["units"]
    buses = defaultdict(list)
    for name, shapes in pin_data["pins"].items():
        if pin_data["directions"][name] == "inout":
            continue
        base, bit = split_name(name)
        edge, layer, position = pin_place(shapes, pin_data["outline"])
        buses[base].append((bit if bit is not None else -1, edge, layer, position / units, pin_data["directions"][name]))
    rows = []
    for base, bits in buses.items():
        bits.sort()
        edges = {bit[1] for bit in bits}
        layers = {bit[2] for bit in bits}
        if len(edges) != 1 or len(layers) != 1:
            raise ReadError(f"bus {base} spans several edges or layers")
        width = len(bits)
        name = base if bits[0][0] < 0 else f"{base}[{bits[-1][0]}:{bits[0][0]}]"
        rows.append({"name": name, "base": base, "direction": bits[0][4], "edge": bits[0][1], "layer": bits[0][2],
                     "bits": width, "first": bits[0][3], "last": bits[-1][3]})
    order = {"North": 0, "West": 1, "South": 2, "East": 3}
    rows.sort(key=lambda row: (order[row["edge"]], min(row["first"], row["last"])))
    return rows


def supply_straps(pin_data, name):
    straps = sorted(pin_data["pins"].get(name, []), key=lambda shape: shape[2])
    if not straps:
        raise ReadError(f"no {name} pin shapes")
    return straps


# =============================================================================
# Text
# =============================================================================

def table(headers, rows):
    """reStructuredText simple table."""
    cells = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in cells)) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def paragraph(text):
    return textwrap.fill(text, width=78, break_on_hyphens=False)


def item_text(item):
    """Result item with its pin names set as literals."""
    match = re.match(r"^(\S+) (\S+) to (\S+)$", item)
    if match:
        return f"{match.group(1)} ``{match.group(2)}`` to ``{match.group(3)}``"
    return item


def um(value):
    return f"{value:,.2f}"


def number(text):
    try:
        return text if re.fullmatch(r"-?\d+", text) else f"{float(text):.4f}"
    except ValueError:
        return text


def ns(text):
    return f"{float(text):+.3f}"


def verdict_of(rows):
    failed = [row for row in rows if row["verdict"] == "FAIL"]
    return "passed" if not failed else "failed"


# =============================================================================
# Record
# =============================================================================

def main():
    arguments = parse_arguments()
    try:
        record = build_record(arguments)
    except (ReadError, KeyError, ValueError) as error:
        sys.exit(f"handoff_tables: {error}")
    Path(arguments.output).write_text(record)
    print(f"handoff_tables: wrote {arguments.output}")


def build_record(arguments):
    folders = {"base": arguments.readback, "late": arguments.late_readback}
    signoff_folders = {"base": arguments.signoff, "late": arguments.late_signoff}
    def_files = {"base": arguments.def_file, "late": arguments.late_def}
    gds_files = {"base": arguments.gds, "late": arguments.late_gds}
    runs = {"base": arguments.base_run, "late": arguments.late_run}

    summaries = {revision: read_summary(folders[revision]) for revision in REVISIONS}
    abstract = {revision: read_pins(Path(folders[revision]) / "pins_abstract.pins") for revision in REVISIONS}
    routed = {revision: read_pins(Path(folders[revision]) / "pins_def.pins") for revision in REVISIONS}
    obstructions = {revision: read_obstructions(Path(folders[revision]) / "obstructions.txt") for revision in REVISIONS}
    reports = {revision: read_report(signoff_folders[revision]) for revision in REVISIONS}
    layers = fill_layers(arguments.layers)

    out = []
    title = "Hand-off read-back of both revisions"
    out.append(".. Generated by scripts/handoff_tables.py from the results of make handoff-readback,")
    out.append("   make eco-handoff-readback and the sign-off runs in the build folder.")
    out.append("   Do not edit: run make handoff-tables.")
    out.append("")
    out.append("=" * len(title))
    out.append(title)
    out.append("=" * len(title))
    out.append("")
    out.append(".. sectnum::")
    out.append("")

    # -------------------------------------------------------------------------
    # Run
    # -------------------------------------------------------------------------
    out.append(heading("Run", "="))
    out.append("")
    out.append(
        f"The hand-off views of the base revision (sign-off run {runs['base']}) and of the late revision "
        f"(sign-off run {runs['late']}) were read back by ``make handoff-readback`` and "
        "``make eco-handoff-readback``. Each check ran in a session of its own, and each timing session "
        "loaded one corner. The verdicts were as listed below.")
    out.append("")
    verdict_rows = []
    for revision in REVISIONS:
        rows = [row for row in summaries[revision]["rows"] if row["check"] != "session"]
        sessions = [row["item"] for row in summaries[revision]["rows"] if row["check"] == "session"]
        checked = [row for row in rows if row["verdict"] in ("pass", "FAIL")]
        verdict_rows.append((TITLES[revision], runs[revision], reports[revision]["verdict"], len(checked),
                             sum(row["verdict"] == "FAIL" for row in rows), ", ".join(sessions) or "none",
                             verdict_of(summaries[revision]["rows"])))
    out.append(table(["Revision", "Sign-off run", "Sign-off", "Comparisons", "Failed", "Failed sessions",
                      "Read-back"], verdict_rows))
    out.append("")
    out.append("The read-back read the files below. A sum is the start of the file's SHA-256.")
    out.append("")
    input_rows = []
    for revision in REVISIONS:
        for path, digest in summaries[revision]["inputs"]:
            input_rows.append((TITLES[revision], f"``{path}``", digest))
    out.append(table(["Revision", "File", "Sum"], input_rows))
    out.append("")
    judged_rows = []
    for revision in REVISIONS:
        judged = reports[revision]["inputs"]
        for path in (def_files[revision], gds_files[revision]):
            key = str(Path(path))
            if key not in judged:
                raise ReadError(f"sign-off run of the {revision} revision lists no input {key}")
            judged_rows.append((TITLES[revision], f"``{key}``", "yes" if sha256(path) == judged[key] else "no"))
    out.append("The DEF and GDS in the build folder were compared with the sums that sign-off recorded for "
               "the files it judged.")
    out.append("")
    out.append(table(["Revision", "File", "Judged by sign-off"], judged_rows))
    out.append("")

    # -------------------------------------------------------------------------
    # Pins
    # -------------------------------------------------------------------------
    out.append(heading("Pins", "="))
    out.append("")
    out.append(
        "The abstract LEF was read with the kit's LEF files into a wrapper that places the block as a macro, the "
        "routed netlist was read and linked alone, and the routed DEF was read alone. Names, directions and "
        "counts were compared between the abstract and the netlist, and layers and shapes to the database "
        "unit between the abstract and the DEF, as listed below.")
    out.append("")
    pin_rows = []
    for revision in REVISIONS:
        for row in summaries[revision]["rows"]:
            if row["check"] == "pins":
                pin_rows.append((TITLES[revision], row["item"], row["value"], row["reference"], row["verdict"]))
    out.append(table(["Revision", "Comparison", "Read back", "Reference", "Result"], pin_rows))
    out.append("")

    for revision in REVISIONS:
        out.append(heading(f"{TITLES[revision]} pin table", "-"))
        out.append("")
        out.append(
            "The signal pins of the abstract are listed below, one row per scalar or bus. A position is the pin "
            "centre in um along its edge, x on the north and south edges and y on the west and east edges, "
            "for the lowest bit (first) and the highest bit (last).")
        out.append("")
        rows = [(f"``{row['name']}``", row["direction"], row["edge"], row["layer"], row["bits"],
                 um(row["first"]), um(row["last"])) for row in bus_rows(abstract[revision])]
        out.append(table(["Pin or bus", "Direction", "Edge", "Layer", "Bits", "First (um)", "Last (um)"], rows))
        out.append("")

    out.append(heading("Difference between the revisions", "-"))
    out.append("")
    moved = [name for name in abstract["base"]["pins"]
             if sorted(abstract["base"]["pins"][name]) != sorted(abstract["late"]["pins"].get(name, []))]
    added = sorted(set(abstract["late"]["pins"]) - set(abstract["base"]["pins"]))
    base_rows = {row["base"]: row for row in bus_rows(abstract["base"])}
    difference_rows = []
    for row in bus_rows(abstract["late"]):
        before = base_rows.get(row["base"])
        if before is None or (before["first"], before["last"], before["layer"]) != (row["first"], row["last"], row["layer"]):
            difference_rows.append((f"``{row['name']}``", row["edge"],
                                    f"{um(before['first'])} to {um(before['last'])}" if before else "none",
                                    f"{um(row['first'])} to {um(row['last'])}", row["layer"]))
    groups = sorted({re.sub(r"^([a-z]+_[a-z]+)_.*$", r"\1", split_name(name)[0]) for name in moved})
    out.append(
        f"{len(moved)} pins differ between the abstracts of the two revisions, all of them in the groups "
        f"{', '.join('``' + group + '_*``' for group in groups) if groups else 'none'}, and {len(added)} pins "
        "exist in one revision only. The buses that moved are listed below with the x positions of their "
        "first and last bits in um.")
    out.append("")
    if difference_rows:
        out.append(table(["Pin or bus", "Edge", "Base revision (um)", "Late revision (um)", "Layer"], difference_rows))
        out.append("")

    # -------------------------------------------------------------------------
    # Timing views
    # -------------------------------------------------------------------------
    out.append(heading("Timing views", "="))
    out.append("")
    tolerance = next(row["tolerance"] for row in summaries["base"]["rows"] if row["check"] == "liberty"
                     and row["tolerance"] not in ("0", "-"))
    out.append(
        "Each Liberty view was instantiated in a wrapper, and the functional constraints were applied at the "
        "wrapper's ports. The routed netlist with the SPEF was timed at the same corner with the same "
        "constraints, and the worst slack of each port group was compared. Both sides were timed without the "
        "clock tree flag of the constraints, so the port delays count from the clock edge at the block's clock "
        f"pin. The tolerance is {tolerance} ns.")
    out.append("")
    for revision in REVISIONS:
        out.append(heading(f"{TITLES[revision]} Liberty views", "-"))
        out.append("")
        out.append("The worst slack of each port group in the Liberty wrapper and in the netlist is listed below "
                   "in ns.")
        out.append("")
        rows = []
        for row in summaries[revision]["rows"]:
            match = re.match(r"^(\S+) (in|out) (setup|hold) slack$", row["item"])
            if row["check"] == "liberty" and match:
                rows.append((row["corner"], match.group(1), match.group(2), match.group(3), ns(row["value"]),
                             ns(row["reference"]), ns(row["difference"]), row["verdict"]))
        out.append(table(["Corner", "Group", "Ports", "Check", "Liberty", "Netlist", "Difference", "Result"], rows))
        out.append("")

    # -------------------------------------------------------------------------
    # SPEF
    # -------------------------------------------------------------------------
    out.append(heading("SPEF against sign-off", "="))
    out.append("")
    signoff_tolerance = next(row["tolerance"] for row in summaries["base"]["rows"] if row["check"] == "spef"
                             and row["verdict"] in ("pass", "FAIL") and row["tolerance"] != "0")
    out.append(
        "The routed netlist was timed with each corner's SPEF and the functional constraints as sign-off times "
        "it, with port budgets counted from the mean clock arrival at the registers. A driver without parasitics "
        "fails only where it has a load. The corner SPEFs are the nominal extraction with its capacitance unit "
        f"scaled as sign-off scales its own, and each figure was held to sign-off's within {signoff_tolerance} ns.")
    out.append("")
    for revision in REVISIONS:
        out.append(heading(f"{TITLES[revision]} SPEF", "-"))
        out.append("")
        out.append(f"The figures below compare the SPEF's timing with sign-off run {runs[revision]}, in ns "
                   "where not a count.")
        out.append("")
        rows = []
        for row in summaries[revision]["rows"]:
            if row["check"] != "spef" or re.match(r"^\S+ (in|out) (setup|hold) slack$", row["item"]):
                continue
            if row["item"] == "sign-off items at ports":
                continue
            if re.fullmatch(r"-?\d+", row["value"]):
                value, reference = row["value"], row["reference"]
                difference = "-" if reference == "-" else str(int(value) - int(reference))
            else:
                value, reference, difference = ns(row["value"]), ns(row["reference"]), ns(row["difference"])
            rows.append((row["corner"], item_text(row["item"]), value, reference, difference, row["verdict"]))
        out.append(table(["Corner", "Item", "Read back", "Sign-off", "Difference", "Result"], rows))
        out.append("")
        out.append("The worst slack of each port group, timed as signed off, is listed below in ns.")
        out.append("")
        group_slacks = defaultdict(dict)
        for row in summaries[revision]["rows"]:
            match = re.match(r"^(\S+) (in|out) (setup|hold) slack$", row["item"])
            if row["check"] == "spef" and match:
                group_slacks[match.groups()][row["corner"]] = ns(row["value"])
        corners = sorted({corner for values in group_slacks.values() for corner in values},
                         key=["slow", "typ", "fast"].index)
        rows = [(group, ports, check, *(values.get(corner, "-") for corner in corners))
                for (group, ports, check), values in group_slacks.items()]
        out.append(table(["Group", "Ports", "Check", *corners], rows))
        out.append("")

    failed = [(revision, row) for revision in REVISIONS for row in summaries[revision]["rows"]
              if row["verdict"] == "FAIL" and row["check"] != "session"]
    if failed:
        out.append("The comparisons below failed.")
        out.append("")
        out.append(table(["Revision", "Check", "Corner", "Item", "Read back", "Reference"],
                         [(TITLES[revision], row["check"], row["corner"], item_text(row["item"]),
                           number(row["value"]), number(row["reference"])) for revision, row in failed]))
        out.append("")

    # -------------------------------------------------------------------------
    # Supply
    # -------------------------------------------------------------------------
    out.append(heading("Supply pins and currents", "="))
    out.append("")
    out.append(
        "The supply pins are the TopMetal2 shapes of the routed DEF. The current of each strap is the sum of the "
        "currents through the TopVia2 vias under it in sign-off's static IR analysis, whose power is that of "
        "the workload run at the typical corner.")
    out.append("")
    supply_rows = []
    for revision in REVISIONS:
        units = routed[revision]["units"]
        ir_folder = Path(signoff_folders[revision]) / "ir"
        for net in ("VDD", "VSS"):
            straps = supply_straps(routed[revision], net)
            layers_used = {strap[0] for strap in straps}
            widths = {strap[4] - strap[2] for strap in straps}
            centres = [(strap[2] + strap[4]) / 2 / units for strap in straps]
            pitches = {round(upper - lower, 3) for lower, upper in zip(centres, centres[1:])}
            currents = strap_currents(ir_folder / f"{net}.current.csv", straps, units)
            # The ground net's analysis gives 0 V as its supply, so both take the power net's
            log = ir_log(ir_folder / "VDD.log")
            supply_rows.append((
                TITLES[revision], net, "/".join(sorted(layers_used)), len(straps),
                "/".join(um(width / units) for width in sorted(widths)),
                "/".join(um(pitch) for pitch in sorted(pitches)),
                f"{um(centres[0])} to {um(centres[-1])}",
                f"{um(min(strap[1] for strap in straps) / units)} to {um(max(strap[3] for strap in straps) / units)}",
                f"{sum(currents):.2f}", f"{max(currents):.2f}",
                f"{log['watts'] / log['volts'] * 1000.0:.2f}"))
    out.append("The straps and their currents are listed below, with positions in um and currents in mA. The "
               "last column is the analysis's total power over its supply voltage.")
    out.append("")
    out.append(table(["Revision", "Net", "Layer", "Straps", "Width", "Pitch", "y centres", "x extent",
                      "Total", "Largest", "Power / V"], supply_rows))
    out.append("")

    # -------------------------------------------------------------------------
    # Static IR drop
    # -------------------------------------------------------------------------
    out.append(heading("Static IR drop", "="))
    out.append("")
    ir_rows = []
    for revision in REVISIONS:
        for net in ("VDD", "VSS"):
            text = check_item(reports[revision], "ir", f"drop/{net}")
            match = re.match(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([^)]*)\)", text)
            if not match:
                raise ReadError(f"IR item of {net} not understood: {text}")
            drop, limit, millivolts, where, place = match.groups()
            ir_rows.append((TITLES[revision], runs[revision], net, f"{float(limit):g}", f"{float(drop):.3f}",
                            f"{float(millivolts):.2f}", f"``{where}`` ({place})"))
    notes = sorted({note for revision in REVISIONS for note in reports[revision]["checks"]["ir"]["notes"]})
    out.append(f"The block's share of the static IR drop limit and the drop that sign-off found are listed "
               f"below in percent of the supply. Sign-off's note on the analysis reads: {'; '.join(notes)}.")
    out.append("")
    out.append(table(["Revision", "Run", "Rail", "Share (%)", "Drop (%)", "Drop (mV)", "Worst at"], ir_rows))
    out.append("")

    # -------------------------------------------------------------------------
    # Halo and blockage
    # -------------------------------------------------------------------------
    out.append(heading("Halo and routing blockage", "="))
    out.append("")
    blockage_rows = []
    margin_rows = []
    for revision in REVISIONS:
        units = routed[revision]["units"]
        left, bottom, right, top = routed[revision]["outline"]
        row_left, row_bottom, row_right, row_top = read_rows(def_files[revision])
        supply_left, supply_bottom, supply_right, supply_top = read_supply_extent(
            Path(folders[revision]) / "supply_extent.txt")
        blocked = sorted({obstruction[0] for obstruction in obstructions[revision]},
                         key=lambda name: (not name.startswith("Metal"), name))
        whole = all((obstruction[1:] == (left, bottom, right, top)) for obstruction in obstructions[revision])
        blockage_rows.append((TITLES[revision], ", ".join(blocked), "whole die" if whole else "part of the die"))
        margin_rows.append((TITLES[revision], "Cell rows", um((row_left - left) / units),
                            um((right - row_right) / units), um((row_bottom - bottom) / units),
                            um((top - row_top) / units)))
        margin_rows.append((TITLES[revision], "Supply wires", um((supply_left - left) / units),
                            um((right - supply_right) / units), um((supply_bottom - bottom) / units),
                            um((top - supply_top) / units)))
    out.append("The layers that the abstract blocks are listed below.")
    out.append("")
    out.append(table(["Revision", "Blocked layers", "Extent"], blockage_rows))
    out.append("")
    out.append("The distance in um between each die edge and the nearest cell row, and the nearest supply wire "
               "on any layer, of the routed DEF is listed below. Pins and signal wires are not counted.")
    out.append("")
    out.append(table(["Revision", "Nearest", "West", "East", "South", "North"], margin_rows))
    out.append("")

    # -------------------------------------------------------------------------
    # GDS
    # -------------------------------------------------------------------------
    out.append(heading("GDS", "="))
    out.append("")
    gds_rows = []
    for revision in REVISIONS:
        facts = gds_facts(gds_files[revision], layers)
        filler = sum(count for name, count in facts["counts"].items() if name.endswith(".filler"))
        nofill = sum(count for name, count in facts["counts"].items() if name.endswith(".nofill"))
        left, bottom, right, top = facts["box"]
        gds_rows.append((TITLES[revision], f"``{gds_files[revision]}``", facts["top"],
                         f"{um(right - left)} by {um(top - bottom)}", filler, nofill))
    out.append(f"The top cell of each GDS, its extent in um and the shapes on the kit's "
               f"{len(layers)} filler and no-fill layers, counted through every cell, are listed below.")
    out.append("")
    out.append(table(["Revision", "File", "Top cell", "Extent (um)", "Filler shapes", "No-fill shapes"], gds_rows))
    out.append("")

    # -------------------------------------------------------------------------
    # Not checked
    # -------------------------------------------------------------------------
    out.append(heading("Not checked", "="))
    out.append("")
    out.append(
        "The read-back does not route a parent to the block's pins or supply straps, and does not read the "
        "netlist with supply pins or the SDC of the shift mode. Sign-off's output-port items are reported and "
        "not held to the tolerance, because they read 0.05 to 0.15 ns more slack than the same paths timed from "
        "the constraints, also on sign-off's own parasitics. The GDS was not checked for density.")
    out.append("")
    out = [paragraph(text) if "\n" not in text and not text.startswith("..") else text for text in out]
    return "\n".join(out)


if __name__ == "__main__":
    main()
