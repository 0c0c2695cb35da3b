#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed design against the floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The released outline's targets. A derivative's settings file gives its own
# as fpcheck_* settings (see read_targets); these are the defaults.
UTILIZATION_RANGE = (0.51, 0.53)
PLACED_UTILIZATION_MAX = 0.62
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
CORE_SIZE = (2305.44, 1440.18)
DIE_SIZE = (2325.60, 1462.86)
RELEASED_TARGETS = (UTILIZATION_RANGE, PLACED_UTILIZATION_MAX, ASPECT, CORE_SIZE, DIE_SIZE)
HALO = 20.0
MACRO_GAP_MIN = 14.0
CHANNEL = 180.0
CHANNEL_TOLERANCE = 5.0
SPINE_DENSITY_MAX = 0.60
SIGNAL_LAYER_MAX = "Metal5"
SUPPLY_LAYERS = ("TopMetal1", "TopMetal2")
CORE_CHAINS = 8
CHAIN_BALANCE = 2
PIN_REFERENCE_WIDTH = 2280.0
PIN_SPAN_TOLERANCE = 50.0
WRITE_SPAN = (450.0, 950.0)
READ_SPAN = (1000.0, 1500.0)

# Macro rows from north to south: name, slots, orientation, pins facing
MACRO_ROWS = [
    ("north", ["out_fifo", "mesh_buf"], "MX"),
    ("even01", ["bank_e0", "bank_e1"], "R0"),
    ("even23", ["bank_e2", "bank_e3"], "MX"),
    ("odd01", ["bank_o0", "bank_o1"], "R0"),
    ("odd23", ["bank_o2", "bank_o3"], "MX"),
    ("tag", ["tag_0", "tag_1"], "R0"),
    ("fifo", ["req_fifo_0", "req_fifo_1"], "MX"),
]
WEST_SLOTS = {"out_fifo", "bank_e0", "bank_e2", "bank_o0", "bank_o2", "tag_0", "req_fifo_0"}
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}

# Spines lie between the rows whose pins face them
SPINES = [("spine_a", "even23", "even01"), ("spine_b", "odd23", "odd01"), ("spine_f", "fifo", "tag")]

# AXI channels in the fabric port's order, west to east
WRITE_CHANNELS = [
    ["wr_axi_awaddr", "wr_axi_awlen", "wr_axi_awvalid", "wr_axi_awready"],
    ["wr_axi_wdata", "wr_axi_wstrb", "wr_axi_wlast", "wr_axi_wvalid", "wr_axi_wready"],
    ["wr_axi_bresp", "wr_axi_bvalid", "wr_axi_bready"],
]
READ_CHANNELS = [
    ["rd_axi_araddr", "rd_axi_arlen", "rd_axi_arvalid", "rd_axi_arready"],
    ["rd_axi_rdata", "rd_axi_rresp", "rd_axi_rlast", "rd_axi_rvalid", "rd_axi_rready"],
]
WEST_PORTS = ["reg_clk", "reg_rst_n", "reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "irq"]
SOUTH_CENTRE_PORTS = ["core_clk", "core_rst_n"]
SOUTH_PORTS = ["scan_en", "scan_mode", "scan_in", "scan_out"]

CHECKS = ["config", "outline", "utilization", "aspect", "macros", "channel", "halos", "spines", "pins", "layers", "scan"]


class CheckError(Exception):
    """An input that cannot be read, which fails the run."""


# ----------------------------------------------------------------------------
# Settings file
# ----------------------------------------------------------------------------

def tcl_words(text):
    """Splits Tcl text into words, keeping braced groups whole."""
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
            continue
        if char == "{":
            depth = 0
            start = index
            while index < len(text):
                if text[index] == "\\":
                    index += 2
                    continue
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth != 0:
                raise CheckError("unbalanced braces in the settings")
            words.append(text[start + 1:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


VARIANT_HOOK = "if {[info exists ::env(FLOW_VARIANT)]"


def read_config(path):
    """Reads the 'set NAME VALUE' lines; any other command is refused."""
    settings = {}
    text = open(path).read()
    statements = []
    current = ""
    depth = 0
    for line in text.splitlines():
        if depth == 0 and (not line.strip() or line.lstrip().startswith("#")):
            continue
        current += line + "\n"
        depth += line.count("{") - line.count("}") - line.count("\\{") + line.count("\\}")
        if depth == 0:
            statements.append(current)
            current = ""
    if current.strip():
        raise CheckError("the settings end inside braces")
    for statement in statements:
        # The hook that reads a derivative's settings file; the check takes
        # that file as a --config of its own
        if statement.startswith(VARIANT_HOOK):
            continue
        words = tcl_words(statement)
        if len(words) != 3 or words[0] != "set":
            raise CheckError(f"unparsed settings line: {statement.strip()[:60]}")
        settings[words[1]] = words[2]
    return settings


def read_configs(paths):
    """Reads the settings files in order; a later file overrides an earlier one."""
    settings = {}
    for path in paths:
        settings.update(read_config(path))
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"flow/config.tcl has no setting {name}")
    return settings[name]


def number_pair(settings, name):
    words = setting(settings, name).split()
    if len(words) != 2:
        raise CheckError(f"{name} is not two numbers: {settings[name]}")
    return (float(words[0]), float(words[1]))


def read_targets(settings):
    """Sets the outline targets: the released ones, or a derivative's own
    fpcheck_core_size, fpcheck_die_size, fpcheck_utilization (least and
    most at the floorplan), fpcheck_placed_utilization_max and fpcheck_aspect."""
    global UTILIZATION_RANGE, PLACED_UTILIZATION_MAX, ASPECT, CORE_SIZE, DIE_SIZE
    UTILIZATION_RANGE, PLACED_UTILIZATION_MAX, ASPECT, CORE_SIZE, DIE_SIZE = RELEASED_TARGETS
    if "fpcheck_core_size" in settings:
        CORE_SIZE = number_pair(settings, "fpcheck_core_size")
    if "fpcheck_die_size" in settings:
        DIE_SIZE = number_pair(settings, "fpcheck_die_size")
    if "fpcheck_utilization" in settings:
        UTILIZATION_RANGE = number_pair(settings, "fpcheck_utilization")
        if UTILIZATION_RANGE[0] > UTILIZATION_RANGE[1]:
            raise CheckError(f"fpcheck_utilization {UTILIZATION_RANGE} has its least above its most")
    if "fpcheck_placed_utilization_max" in settings:
        PLACED_UTILIZATION_MAX = float(setting(settings, "fpcheck_placed_utilization_max"))
    if "fpcheck_aspect" in settings:
        ASPECT = float(setting(settings, "fpcheck_aspect"))


def macro_slots(settings):
    words = tcl_words(setting(settings, "macro_slots"))
    if len(words) % 3:
        raise CheckError("macro_slots is not a list of slot, master and pattern")
    return [(words[i], words[i + 1], words[i + 2]) for i in range(0, len(words), 3)]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.masters = {}
        self.layers = []
        self.grid = None
        self.sites = {}

    def read(self, path):
        block = None
        macro = pin = layer = site = None
        for raw in open(path):
            line = raw.split("#")[0].strip()
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0].upper()

            # Top level: open a block, which ends at END with its name
            if block is None:
                if key in ("MACRO", "LAYER", "SITE", "VIA", "VIARULE", "NONDEFAULTRULE") and len(words) >= 2:
                    block = words[1]
                    if key == "MACRO":
                        macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                    elif key == "LAYER":
                        layer = {"name": words[1], "type": None}
                    elif key == "SITE":
                        site = {"name": words[1], "size": None}
                elif key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "BEGINEXT"):
                    block = key
                elif key == "MANUFACTURINGGRID":
                    self.grid = float(words[1])
                continue
            if key == "END" and len(words) == 2 and words[1] == block and pin is None:
                if macro is not None:
                    self.masters[macro["name"]] = macro
                elif layer is not None and layer["type"] == "ROUTING":
                    self.layers.append(layer["name"])
                elif site is not None:
                    self.sites[site["name"]] = site["size"]
                block = macro = layer = site = None
                continue

            # Inside a block
            if layer is not None and key == "TYPE":
                layer["type"] = words[1]
            elif site is not None and key == "SIZE":
                site["size"] = (float(words[1]), float(words[3]))
            elif macro is not None:
                if pin is not None:
                    if key == "DIRECTION":
                        pin["direction"] = words[1]
                    elif key == "USE":
                        pin["use"] = words[1]
                    elif key == "END" and len(words) == 2 and words[1] == pin["name"]:
                        macro["pins"][pin["name"]] = pin
                        pin = None
                elif key == "CLASS" and macro["class"] is None:
                    macro["class"] = words[1]
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
        if block is not None:
            raise CheckError(f"{path} ends inside {block}")

    def master(self, name):
        if name not in self.masters:
            raise CheckError(f"no LEF view of {name}")
        return self.masters[name]

    def area(self, name):
        width, height = self.master(name)["size"]
        return width * height

    def is_output(self, master, pin):
        return self.master(master)["pins"].get(pin, {}).get("direction") == "OUTPUT"

    def layer_index(self, name):
        if name not in self.layers:
            raise CheckError(f"unknown layer {name}")
        return self.layers.index(name)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


class Design:
    """Die, rows, components, pins, blockages and connectivity of a DEF."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_layers = defaultdict(set)
        self.special_layers = defaultdict(set)
        self.special_use = {}
        self.sections = set()
        self.read()

    def um(self, value):
        return int(value) / self.units

    def read(self):
        text = open(self.path).read()
        text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
        section = None
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                words = words[2:]
                section = None
                if not words:
                    continue
            if section is None:
                key = words[0]
                if key in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS",
                           "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "GROUPS", "REGIONS", "SCANCHAINS", "FILLS"):
                    section = key
                    self.sections.add(key)
                elif key == "UNITS":
                    self.units = int(words[3])
                elif key == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    self.rows.append(self.parse_row(words))
                elif key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID", "END", "TECHNOLOGY"):
                    pass
                else:
                    raise CheckError(f"{self.path}: unparsed statement {' '.join(words[:4])}")
                continue
            if section == "COMPONENTS":
                self.parse_component(words)
            elif section == "PINS":
                self.parse_pin(words)
            elif section == "BLOCKAGES":
                self.parse_blockage(words)
            elif section == "NETS":
                self.parse_net(words)
            elif section == "SPECIALNETS":
                self.parse_special(words)
        if self.units is None or self.die is None:
            raise CheckError(f"{self.path}: no UNITS or DIEAREA")

    def parse_row(self, words):
        # ROW name site x y orient DO nx BY ny STEP sx sy
        try:
            x, y = int(words[3]), int(words[4])
            count = int(words[7])
            step = int(words[11])
        except (IndexError, ValueError):
            raise CheckError(f"{self.path}: unparsed row {' '.join(words[:6])}")
        return {"site": words[2], "x": x, "y": y, "width": count * step, "step": step}

    def parse_component(self, words):
        if words[0] == "COMPONENTS":
            return
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{self.path}: unparsed component {' '.join(words[:4])}")
        name, master = plain(words[1]), words[2]
        component = {"master": master, "x": None, "y": None, "orient": None, "status": "UNPLACED"}
        index = 3
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                component["status"] = words[index + 1]
                component["x"] = int(words[index + 3])
                component["y"] = int(words[index + 4])
                component["orient"] = words[index + 6]
                index += 7
            else:
                index += 1
        self.components[name] = component

    def parse_pin(self, words):
        if words[0] == "PINS":
            return
        if words[0] != "-":
            raise CheckError(f"{self.path}: unparsed pin {' '.join(words[:4])}")
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": set(), "x": None, "y": None}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "NET":
                    pin["net"] = plain(words[index + 2])
                elif key == "DIRECTION":
                    pin["direction"] = words[index + 2]
                elif key == "USE":
                    pin["use"] = words[index + 2]
                elif key == "LAYER":
                    pin["layers"].add(words[index + 2])
                elif key in ("PLACED", "FIXED", "COVER"):
                    pin["x"] = int(words[index + 3])
                    pin["y"] = int(words[index + 4])
            index += 1
        self.pins[plain(words[1])] = pin

    def parse_blockage(self, words):
        if words[0] == "BLOCKAGES":
            return
        if words[:2] == ["-", "PLACEMENT"]:
            soft = "+" in words and "SOFT" in words or "PARTIAL" in words
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) < 4:
                raise CheckError(f"{self.path}: unparsed blockage {' '.join(words[:6])}")
            self.blockages.append({"soft": soft, "box": tuple(numbers[-4:])})
        elif words[:2] != ["-", "LAYER"]:
            raise CheckError(f"{self.path}: unparsed blockage {' '.join(words[:4])}")

    def parse_net(self, words):
        if words[0] == "NETS":
            return
        if words[0] != "-":
            raise CheckError(f"{self.path}: unparsed net {' '.join(words[:4])}")
        name = plain(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((plain(words[index + 1]), words[index + 2]))
            index += 4
        self.nets[name] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                self.net_layers[name].add(words[position + 1])

    def parse_special(self, words):
        if words[0] == "SPECIALNETS":
            return
        if words[0] != "-":
            raise CheckError(f"{self.path}: unparsed special net {' '.join(words[:4])}")
        name = plain(words[1])
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                self.special_layers[name].add(words[position + 1])
            if word == "USE" and position + 1 < len(words):
                self.special_use[name] = words[position + 1]

    def require(self, *sections):
        for section in sections:
            if section not in self.sections:
                raise CheckError(f"{self.path}: no {section} section")


# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------

def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


class Floorplan:
    """Core box, macro boxes by slot and cell boxes of one design, in DEF units."""

    def __init__(self, design, library, settings):
        self.design = design
        self.library = library
        units = design.units
        site_height = {row["site"] for row in design.rows}
        heights = [library.sites[site][1] for site in site_height if site in library.sites]
        if not heights:
            raise CheckError("the rows' site has no LEF size")
        self.row_height = round(heights[0] * units)
        self.site_width = design.rows[0]["step"] if design.rows else 0
        xs = [row["x"] for row in design.rows]
        ys = [row["y"] for row in design.rows]
        self.core = (min(xs), min(ys), max(row["x"] + row["width"] for row in design.rows),
                     max(ys) + self.row_height)
        self.macros = {}
        self.cells = {}
        for name, component in design.components.items():
            master = library.master(component["master"])
            width, height = (round(value * units) for value in master["size"])
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = None
            if component["x"] is not None:
                box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
            if master["class"] == "BLOCK":
                self.macros[name] = dict(component, box=box, lef=master)
            else:
                self.cells[name] = dict(component, box=box, lef=master)
        self.slots = {}
        self.slot_errors = []
        claimed = {}
        for slot, master, pattern in macro_slots(settings):
            found = [name for name, macro in self.macros.items()
                     if macro["master"] == master and re.search(pattern, name)]
            if len(found) != 1:
                self.slot_errors.append(f"slot {slot} ({master}, {pattern}) matches {len(found)} macros")
                continue
            if found[0] in claimed:
                self.slot_errors.append(f"macro {found[0]} matches slots {claimed[found[0]]} and {slot}")
            claimed[found[0]] = slot
            self.slots[slot] = found[0]
        for name in self.macros:
            if name not in claimed:
                self.slot_errors.append(f"macro {name} matches no slot")

    def um(self, value):
        return value / self.design.units

    def box(self, slot):
        return self.macros[self.slots[slot]]["box"]

    def pin_side(self, slot):
        """Pins lie on the bottom edge in R0 and on the top edge when mirrored."""
        return "bottom" if DEF_ORIENT.get(self.macros[self.slots[slot]]["orient"]) == "R0" else "top"

    def halo_boxes(self, slot):
        lx, ly, ux, uy = self.box(slot)
        halo = round(HALO * self.design.units)
        boxes = [(lx - halo, ly, lx, uy), (ux, ly, ux + halo, uy)]
        if self.pin_side(slot) == "bottom":
            boxes.append((lx - halo, uy, ux + halo, uy + halo))
        else:
            boxes.append((lx - halo, ly - halo, ux + halo, ly))
        return boxes


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self, quiet=False):
        self.failures = []
        self.quiet = quiet

    def fail(self, check, message):
        self.failures.append((check, message))
        if not self.quiet:
            print(f"FAIL {check}: {message}")

    def note(self, check, message):
        if not self.quiet:
            print(f"     {check}: {message}")


def check_config(settings, library, report):
    pairs = [("core_width", CORE_SIZE[0]), ("core_height", CORE_SIZE[1])]
    for name, target in pairs:
        value = float(setting(settings, name))
        if abs(value - target) > 1e-9:
            report.fail("config", f"{name} is {value}, the fixed outline has {target}")
    if float(setting(settings, "macro_halo")) < HALO:
        report.fail("config", f"macro_halo is under {HALO} um")
    if float(setting(settings, "spine_density")) > SPINE_DENSITY_MAX:
        report.fail("config", f"spine_density is over {SPINE_DENSITY_MAX}")
    if abs(float(setting(settings, "channel_width")) - CHANNEL) > CHANNEL_TOLERANCE:
        report.fail("config", f"channel_width is not {CHANNEL} um")
    low, _, high = setting(settings, "signal_layers").partition("-")
    top = library.layer_index(SIGNAL_LAYER_MAX)
    if library.layer_index(high) > top or setting(settings, "signal_layer_max") != SIGNAL_LAYER_MAX:
        report.fail("config", f"signal layers {low}-{high} reach above {SIGNAL_LAYER_MAX}")
    for name in ("pin_layer_vertical", "pin_layer_horizontal"):
        if library.layer_index(setting(settings, name)) > top:
            report.fail("config", f"{name} lies above {SIGNAL_LAYER_MAX}")
    if int(setting(settings, "scan_chains_core")) != CORE_CHAINS or int(setting(settings, "scan_chain_reg")) != CORE_CHAINS:
        report.fail("config", f"scan chains are not {CORE_CHAINS} on core_clk with chain {CORE_CHAINS} on reg_clk")
    report.note("config", "settings read")


def netlist_area(floorplan):
    """Cell area as synthesized: a scan flop counts as the flop it replaced."""
    area = 0.0
    for cell in floorplan.cells.values():
        master = cell["master"]
        match = re.fullmatch(r"sg13g2_sdfrbp(q?)_(\d+)", master)
        if match:
            master = f"sg13g2_dfrbp{match.group(1)}_{match.group(2)}"
        area += floorplan.library.area(master)
    return area


def core_area(floorplan):
    lx, ly, ux, uy = floorplan.core
    return floorplan.um(ux - lx) * floorplan.um(uy - ly)


def macro_area(floorplan):
    return sum(floorplan.library.area(macro["master"]) for macro in floorplan.macros.values())


def check_utilization(start, placed, report):
    if start is not None:
        value = (netlist_area(start) + macro_area(start)) / core_area(start)
        low, high = UTILIZATION_RANGE
        if not low <= value <= high:
            report.fail("utilization", f"{value:.4f} at the floorplan, target {low} to {high}")
        report.note("utilization", f"{value:.4f} at the floorplan, synthesized cells and macros")
    if placed is not None:
        cells = sum(placed.library.area(cell["master"]) for cell in placed.cells.values())
        value = (cells + macro_area(placed)) / core_area(placed)
        if value > PLACED_UTILIZATION_MAX:
            report.fail("utilization", f"{value:.4f} after placement, above {PLACED_UTILIZATION_MAX}")
        report.note("utilization", f"{value:.4f} after placement")


def check_outline(floorplan, settings, report):
    dlx, dly, dux, duy = floorplan.design.die
    die = (floorplan.um(dux - dlx), floorplan.um(duy - dly))
    if (dlx, dly) != (0, 0) or any(abs(value - target) > 0.001 for value, target in zip(die, DIE_SIZE)):
        report.fail("outline", f"die {die[0]:.2f} by {die[1]:.2f} um, the fixed outline is "
                               f"{DIE_SIZE[0]:.2f} by {DIE_SIZE[1]:.2f} um")
    margin_x = float(setting(settings, "core_margin_x"))
    margin_y = float(setting(settings, "core_margin_y"))
    expected = (margin_x, margin_y, margin_x + CORE_SIZE[0], margin_y + CORE_SIZE[1])
    core = tuple(floorplan.um(value) for value in floorplan.core)
    if any(abs(value - target) > 0.001 for value, target in zip(core, expected)):
        report.fail("outline", "core ({:.2f} {:.2f}) to ({:.2f} {:.2f}) um is not the fixed outline's".format(*core))
    report.note("outline", f"die {die[0]:.2f} by {die[1]:.2f} um, {die[0] * die[1]:.0f} um2")


def check_aspect(floorplan, report):
    lx, ly, ux, uy = floorplan.core
    width, height = floorplan.um(ux - lx), floorplan.um(uy - ly)
    value = width / height
    if abs(value - ASPECT) > ASPECT_TOLERANCE:
        report.fail("aspect", f"core {width:.2f} by {height:.2f} um is {value:.4f}:1, target {ASPECT}:1")
    report.note("aspect", f"core {width:.2f} by {height:.2f} um, {value:.4f}:1, long side north")


def check_macros(floorplan, report):
    for message in floorplan.slot_errors:
        report.fail("macros", message)
    grid = round(floorplan.library.grid * floorplan.design.units)
    clx, cly, cux, cuy = floorplan.core
    for name, macro in floorplan.macros.items():
        if macro["box"] is None or macro["status"] != "FIXED":
            report.fail("macros", f"{name} is not fixed in place")
            continue
        lx, ly, ux, uy = macro["box"]
        if lx < clx or ly < cly or ux > cux or uy > cuy:
            report.fail("macros", f"{name} lies outside the core")
        if lx % grid or ly % grid:
            report.fail("macros", f"{name} is off the manufacturing grid")
        if (lx - clx) % floorplan.site_width or (ly - cly) % floorplan.row_height:
            report.fail("macros", f"{name} is off the site and row grid")
    names = [name for name in floorplan.macros if floorplan.macros[name]["box"]]
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(floorplan.macros[first]["box"], floorplan.macros[second]["box"]):
                report.fail("macros", f"{first} overlaps {second}")

    # Flush with the core edge or a neighbour, or rows of 14 um at least
    least = round(MACRO_GAP_MIN * floorplan.design.units)
    boxes = [(name, macro["box"]) for name, macro in floorplan.macros.items() if macro["box"]]
    for name, (lx, ly, ux, uy) in boxes:
        gaps = {"west": lx - clx, "south": ly - cly, "east": cux - ux, "north": cuy - uy}
        for other, (olx, oly, oux, ouy) in boxes:
            if other == name:
                continue
            if oly < uy and ly < ouy:
                if olx >= ux:
                    gaps["east"] = min(gaps["east"], olx - ux)
                if oux <= lx:
                    gaps["west"] = min(gaps["west"], lx - oux)
            if olx < ux and lx < oux:
                if oly >= uy:
                    gaps["north"] = min(gaps["north"], oly - uy)
                if ouy <= ly:
                    gaps["south"] = min(gaps["south"], ly - ouy)
        for side, gap in gaps.items():
            if 0 < gap < least:
                report.fail("macros", f"{name} leaves a gap of {floorplan.um(gap):.2f} um on its {side} side")

    # Rows, orientation and order from north to south
    previous = None
    for row, slots, orient in MACRO_ROWS:
        if any(slot not in floorplan.slots for slot in slots):
            report.fail("macros", f"row {row} is missing a macro")
            previous = None
            continue
        bottoms = {floorplan.box(slot)[1] for slot in slots}
        if len(bottoms) != 1:
            report.fail("macros", f"row {row}: macros are not on one row ({sorted(floorplan.um(y) for y in bottoms)})")
        for slot in slots:
            found = DEF_ORIENT.get(floorplan.macros[floorplan.slots[slot]]["orient"])
            if found != orient:
                report.fail("macros", f"row {row}: {slot} is {found}, not {orient}")
        top = max(floorplan.box(slot)[3] for slot in slots)
        bottom = min(floorplan.box(slot)[1] for slot in slots)
        if previous is not None and top > previous:
            report.fail("macros", f"row {row} is not south of the row above it")
        previous = bottom

    # Columns either side of the centre channel
    centre = (clx + cux) / 2
    for slot in floorplan.slots:
        lx, _, ux, _ = floorplan.box(slot)
        if slot in WEST_SLOTS and ux > centre:
            report.fail("macros", f"{slot} is not in the west column")
        if slot not in WEST_SLOTS and lx < centre:
            report.fail("macros", f"{slot} is not in the east column")
    for side in (["bank_e0", "bank_e2", "bank_o0", "bank_o2", "tag_0"], ["bank_e1", "bank_e3", "bank_o1", "bank_o3", "tag_1"]):
        if all(slot in floorplan.slots for slot in side) and len({floorplan.box(slot)[0] for slot in side}) != 1:
            report.fail("macros", f"the bank column of {side[0]} is not aligned")
    report.note("macros", f"{len(floorplan.macros)} macros in {len(MACRO_ROWS)} rows")


def check_channel(floorplan, report):
    clx, cly, cux, cuy = floorplan.core
    centre = (clx + cux) / 2
    west = max((box[2] for box in (macro["box"] for macro in floorplan.macros.values()) if box and box[2] <= centre), default=None)
    east = min((box[0] for box in (macro["box"] for macro in floorplan.macros.values()) if box and box[0] >= centre), default=None)
    for name, macro in floorplan.macros.items():
        if macro["box"] and macro["box"][0] < centre < macro["box"][2]:
            report.fail("channel", f"{name} lies across the centre of the core")
    if west is None or east is None:
        report.fail("channel", "no macro column either side of the centre")
        return
    width = floorplan.um(east - west)
    offset = floorplan.um((west + east) / 2 - centre)
    if width < CHANNEL - CHANNEL_TOLERANCE:
        report.fail("channel", f"the centre channel is {width:.2f} um wide, under {CHANNEL} um")
    if abs(offset) > CHANNEL_TOLERANCE:
        report.fail("channel", f"the centre channel is {offset:.2f} um off the core centre")
    report.note("channel", f"centre channel {floorplan.um(west - clx):.2f} to {floorplan.um(east - clx):.2f} um, {width:.2f} um wide, clear from south to north")


def check_halos(floorplan, report):
    keepouts = []
    for slot in floorplan.slots:
        for box in floorplan.halo_boxes(slot):
            keepouts.append((slot, box))
        keepouts.append((slot, floorplan.box(slot)))
    bad = 0
    for name, cell in floorplan.cells.items():
        if cell["box"] is None:
            continue
        for slot, box in keepouts:
            if overlap(cell["box"], box):
                bad += 1
                if bad <= 10:
                    report.fail("halos", f"{name} lies within {HALO} um of {slot} or on it")
                break
    if bad > 10:
        report.fail("halos", f"{bad} cells in keep-outs in all")

    # Rows that face away from each other are a halo apart
    halo = round(HALO * floorplan.design.units)
    for (upper, upper_slots, upper_orient), (lower, lower_slots, lower_orient) in zip(MACRO_ROWS, MACRO_ROWS[1:]):
        if upper_orient == "R0" and lower_orient == "MX":
            continue
        if any(slot not in floorplan.slots for slot in upper_slots + lower_slots):
            continue
        gap = min(floorplan.box(slot)[1] for slot in upper_slots) - max(floorplan.box(slot)[3] for slot in lower_slots)
        if gap < halo:
            report.fail("halos", f"rows {upper} and {lower} are {floorplan.um(gap):.2f} um apart, under {HALO} um")
    report.note("halos", f"{HALO} um keep-outs on the sides without pins checked for {len(floorplan.cells)} cells")


def region_density(floorplan, box):
    cells = sum(overlap(cell["box"], box) for cell in floorplan.cells.values() if cell["box"])
    taken = sum(overlap(macro["box"], box) for macro in floorplan.macros.values() if macro["box"])
    taken += sum(overlap(blockage["box"], box) for blockage in floorplan.design.blockages if not blockage["soft"])
    free = overlap(box, box) - taken
    return cells / free if free > 0 else float("inf")


def check_spines(floorplan, report):
    clx, cly, cux, cuy = floorplan.core
    rows = {}
    for row, slots, _ in MACRO_ROWS:
        if all(slot in floorplan.slots for slot in slots):
            rows[row] = (min(floorplan.box(slot)[1] for slot in slots), max(floorplan.box(slot)[3] for slot in slots))
    regions = []
    for spine, lower, upper in SPINES:
        if lower not in rows or upper not in rows:
            report.fail("spines", f"{spine} has no macro row on each side")
            continue
        regions.append((spine, (clx, rows[lower][1], cux, rows[upper][0])))
    if "north" in rows:
        regions.append(("north_band", (clx, rows["north"][0], cux, cuy)))
    for name, box in regions:
        density = region_density(floorplan, box)
        height = floorplan.um(box[3] - box[1])
        if density > SPINE_DENSITY_MAX:
            report.fail("spines", f"{name} is {density:.3f} dense, over {SPINE_DENSITY_MAX}")
        report.note("spines", f"{name} {height:.2f} um high, density {density:.3f}")


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def port_bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check_pins(design, floorplan, library, report):
    design.require("PINS")
    dlx, dly, dux, duy = design.die
    top = library.layer_index(SIGNAL_LAYER_MAX)
    edges = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            report.fail("pins", f"{name} is not placed")
            continue
        for layer in pin["layers"]:
            if library.layer_index(layer) > top:
                report.fail("pins", f"{name} is on {layer}, above {SIGNAL_LAYER_MAX}")
        distances = {"north": duy - pin["y"], "south": pin["y"] - dly, "west": pin["x"] - dlx, "east": dux - pin["x"]}
        edges[name] = min(distances, key=distances.get)

    def expect_edge(bases, edge):
        for name, found in edges.items():
            if port_base(name) in bases and found != edge:
                report.fail("pins", f"{name} is on the {found} edge, not {edge}")

    write_bases = [base for channel in WRITE_CHANNELS for base in channel]
    read_bases = [base for channel in READ_CHANNELS for base in channel]
    expect_edge(write_bases + read_bases, "north")
    expect_edge(WEST_PORTS, "west")
    expect_edge(SOUTH_CENTRE_PORTS + SOUTH_PORTS, "south")
    for base in write_bases + read_bases + WEST_PORTS + SOUTH_CENTRE_PORTS + SOUTH_PORTS:
        if not any(port_base(name) == base for name in edges):
            report.fail("pins", f"no port {base}")
    for name in edges:
        if port_base(name) not in write_bases + read_bases + WEST_PORTS + SOUTH_CENTRE_PORTS + SOUTH_PORTS:
            report.fail("pins", f"{name} has no edge in the plan")

    # Fabric port order along the north edge
    clx, _, cux, _ = floorplan.core
    scale = floorplan.um(cux - clx) / PIN_REFERENCE_WIDTH
    for label, channels, span in (("write", WRITE_CHANNELS, WRITE_SPAN), ("read", READ_CHANNELS, READ_SPAN)):
        rank = {base: (channel, position) for channel, bases in enumerate(channels) for position, base in enumerate(bases)}
        group = sorted((design.pins[name]["x"], name) for name in edges if port_base(name) in rank)
        if not group:
            continue
        keys = [(rank[port_base(name)][0], rank[port_base(name)][1], port_bit(name)) for _, name in group]
        if keys != sorted(keys):
            first = next(index for index in range(1, len(keys)) if keys[index] < keys[index - 1])
            report.fail("pins", f"{label} master out of the fabric port's order at {group[first][1]}")
        low = floorplan.um(group[0][0] - clx)
        high = floorplan.um(group[-1][0] - clx)
        if abs(low - span[0] * scale) > PIN_SPAN_TOLERANCE or abs(high - span[1] * scale) > PIN_SPAN_TOLERANCE:
            report.fail("pins", f"{label} master spans {low:.0f} to {high:.0f} um, planned {span[0] * scale:.0f} to {span[1] * scale:.0f}")
        report.note("pins", f"{label} master on the north edge, {low:.0f} to {high:.0f} um, in the fabric port's order")
    writes = [design.pins[name]["x"] for name in edges if port_base(name) in write_bases]
    reads = [design.pins[name]["x"] for name in edges if port_base(name) in read_bases]
    if writes and reads and max(writes) >= min(reads):
        report.fail("pins", "the write master is not west of the read master")
    centre = (clx + cux) / 2
    for name in edges:
        if port_base(name) in SOUTH_CENTRE_PORTS and abs(floorplan.um(design.pins[name]["x"] - centre)) > CHANNEL / 2:
            report.fail("pins", f"{name} is not at the centre of the south edge")


def check_layers(design, library, report):
    top = library.layer_index(SIGNAL_LAYER_MAX)
    for name, layers in design.net_layers.items():
        for layer in layers:
            if library.layer_index(layer) > top:
                report.fail("layers", f"signal net {name} is routed on {layer}")
    for name, layers in design.special_layers.items():
        use = design.special_use.get(name)
        if any(layer in SUPPLY_LAYERS for layer in layers) and use not in ("POWER", "GROUND"):
            report.fail("layers", f"special net {name} ({use}) uses a supply layer")
    for layer in SUPPLY_LAYERS:
        if not any(layer in layers for layers in design.special_layers.values()):
            report.fail("layers", f"no supply straps on {layer}")
    report.note("layers", f"signals up to {SIGNAL_LAYER_MAX}, {' and '.join(SUPPLY_LAYERS)} for supplies only")


def check_scan(design, floorplan, library, settings, report):
    design.require("NETS")
    net_of = {}
    loads = defaultdict(list)
    for net, connections in design.nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net
            if component != "PIN":
                master = design.components.get(component, {}).get("master")
                if master is None:
                    raise CheckError(f"net {net} names an unknown component {component}")
                if not library.is_output(master, pin):
                    loads[net].append((component, pin))
            else:
                loads[net].append(("PIN", pin))

    def master(component):
        return design.components[component]["master"]

    def is_buffer(component):
        return re.search(r"_(buf|inv|dlygate\w*)_\d+$", master(component)) is not None

    def output_pin(component):
        pins = [pin for pin, data in library.master(master(component))["pins"].items() if data["direction"] == "OUTPUT"]
        return pins[0] if pins else None

    driver = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
            elif library.is_output(master(component), pin):
                driver[net] = (component, pin)

    # Clock port of a flop through buffers, inverters and clock gates
    clock_memo = {}

    def clock_of(net):
        seen = []
        while net not in clock_memo:
            seen.append(net)
            source = driver.get(net)
            if source is None or len(seen) > 64:
                result = "unknown"
                break
            component, pin = source
            if component == "PIN":
                result = pin
                break
            if "gcp" in master(component):
                net = net_of.get((component, "CLK"))
            elif is_buffer(component):
                inputs = [p for p, data in library.master(master(component))["pins"].items()
                          if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]
                net = net_of.get((component, inputs[0]))
            else:
                result = "unknown"
                break
            if net is None:
                result = "unknown"
                break
        else:
            result = clock_memo[net]
        for visited in seen:
            clock_memo[visited] = result
        return result

    # Next scan data pin behind a net, through buffers and inverters
    def next_scan_pins(net, depth=0):
        found = []
        for component, pin in loads.get(net, []):
            if component == "PIN":
                if port_base(pin) == "scan_out":
                    found.append(("PIN", pin))
            elif pin == "SCD":
                found.append((component, pin))
            elif is_buffer(component) and depth < 32:
                out = output_pin(component)
                if out and (component, out) in net_of:
                    found.extend(next_scan_pins(net_of[(component, out)], depth + 1))
        return found

    flops = {name for name, component in design.components.items() if re.match(r"sg13g2_sdf", component["master"])}
    plain_flops = [name for name, component in design.components.items()
                   if re.match(r"sg13g2_(dfrbp|dfrbpq|dllr|dlhr|dlhq|dllrq|dlhrq)_", component["master"])]
    for name in plain_flops[:10]:
        report.fail("scan", f"{name} is not a scan flop")
    if len(plain_flops) > 10:
        report.fail("scan", f"{len(plain_flops)} registers without scan in all")

    sync_pattern = setting(settings, "scan_sync_pattern")
    domain = {name: clock_of(net_of.get((name, "CLK"))) for name in flops}
    first_stages = set()
    for name in flops:
        if re.search(sync_pattern, name):
            first_stages.add(name)
        source = driver.get(net_of.get((name, "D")))
        if source and source[0] in flops and domain[source[0]] != domain[name]:
            first_stages.add(name)

    chained = defaultdict(int)
    lengths = []
    for index in range(CORE_CHAINS + 1):
        port = f"scan_in[{index}]"
        if port not in design.pins or design.pins[port]["net"] is None:
            report.fail("scan", f"{port} drives no chain")
            continue
        net = design.pins[port]["net"]
        chain = []
        end = None
        while True:
            following = next_scan_pins(net)
            if len(following) != 1:
                where = chain[-1] if chain else port
                report.fail("scan", f"chain {index} branches or stops after {len(chain)} flops at {where} ({len(following)} next pins)")
                break
            component, pin = following[0]
            if component == "PIN":
                end = pin
                break
            if component in chain:
                report.fail("scan", f"chain {index} loops at {component}")
                break
            chain.append(component)
            chained[component] += 1
            q_net = net_of.get((component, "Q"))
            if q_net is None:
                report.fail("scan", f"chain {index} stops at {component}, whose Q is open")
                break
            net = q_net
        expected_clock = "reg_clk" if index == CORE_CHAINS else "core_clk"
        if end is not None and end != f"scan_out[{index}]":
            report.fail("scan", f"chain {index} ends at {end}")
        clocks = {domain.get(name, "unknown") for name in chain}
        if len(clocks) > 1:
            report.fail("scan", f"chain {index} mixes clocks {sorted(clocks)}")
        if chain and clocks != {expected_clock}:
            report.fail("scan", f"chain {index} is on {sorted(clocks)}, not {expected_clock}")
        if chain and chain[-1] in first_stages:
            report.fail("scan", f"chain {index} ends on the synchronizer stage {chain[-1]}")
        lengths.append(len(chain))
        report.note("scan", f"chain {index}: {len(chain)} flops on {expected_clock}")
    missing = [name for name in flops if chained[name] == 0]
    for name in missing[:10]:
        report.fail("scan", f"{name} is on no chain")
    if len(missing) > 10:
        report.fail("scan", f"{len(missing)} scan flops on no chain in all")
    core_lengths = lengths[:CORE_CHAINS]
    if len(core_lengths) == CORE_CHAINS and max(core_lengths) - min(core_lengths) > CHAIN_BALANCE:
        report.fail("scan", f"core_clk chains range from {min(core_lengths)} to {max(core_lengths)} flops")
    report.note("scan", f"{len(first_stages)} synchronizer first stages, {len(flops)} scan flops")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_checks(checks, settings, library, start_design, placed_design, report):
    start = Floorplan(start_design, library, settings) if start_design else None
    placed = Floorplan(placed_design, library, settings) if placed_design else None
    final = placed or start
    for check in checks:
        if check == "config":
            check_config(settings, library, report)
        elif check == "outline":
            check_outline(start or final, settings, report)
        elif check == "utilization":
            check_utilization(start, placed, report)
        elif check == "aspect":
            check_aspect(final, report)
        elif check == "macros":
            check_macros(final, report)
        elif check == "channel":
            check_channel(final, report)
        elif check == "halos":
            check_halos(final, report)
        elif check == "spines":
            check_spines(final, report)
        elif check == "pins":
            check_pins(final.design, final, library, report)
        elif check == "layers":
            check_layers(final.design, library, report)
        elif check == "scan":
            check_scan(final.design, final, library, settings, report)
        else:
            raise CheckError(f"unknown check {check}")


def case_header(path):
    header = {}
    for line in open(path):
        match = re.match(r"#\s*(checks|expect|config):\s*(.+)", line.strip())
        if match:
            header[match.group(1)] = match.group(2).strip()
    if "checks" not in header or "expect" not in header:
        raise CheckError(f"{path} has no '# checks:' and '# expect:' lines")
    return header


def selftest(cases, config, library):
    """Each case must fail with the expected message, or pass if it expects to."""
    if not cases:
        print("fpcheck selftest: no cases")
        return 1
    passed = failed = 0
    for path in cases:
        header = case_header(path)
        expect = header["expect"]
        report = Report(quiet=True)
        try:
            settings = read_configs(header["config"].split() if "config" in header else config)
            read_targets(settings)
            design = Design(path)
            run_checks(header["checks"].split(","), settings, library, design, design, report)
        except CheckError as error:
            report.failures.append(("unreadable", str(error)))
        messages = [f"{check}: {message}" for check, message in report.failures]
        if expect == "pass":
            good = not messages
        else:
            check, _, text = expect.partition(": ")
            good = any(found == check and text in message for found, message in report.failures)
        shown = messages[0] if messages else "no failure"
        print(f"{'PASS' if good else 'FAIL'} {path}: expects {expect!r}, got {shown!r}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the layout settings to the floorplan and scan targets.")
    parser.add_argument("--config", required=True, action="append",
                        help="settings file; a later one overrides an earlier one")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--placed-def")
    parser.add_argument("--checks", default=",".join(CHECKS))
    parser.add_argument("--selftest", nargs="*")
    args = parser.parse_args()
    try:
        settings = read_configs(args.config)
        read_targets(settings)
        library = Library()
        for path in args.lef:
            library.read(path)
        if not library.layers or library.grid is None:
            raise CheckError("no technology LEF among the LEF files")
        if args.selftest is not None:
            return selftest(args.selftest, args.config, library)
        if not args.floorplan_def or not args.placed_def:
            raise CheckError("both --floorplan-def and --placed-def are needed")
        report = Report()
        run_checks(args.checks.split(","), settings, library, Design(args.floorplan_def), Design(args.placed_def), report)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL fpcheck: cannot run: {error}")
        return 1
    checks = args.checks.split(",")
    failed = sorted({check for check, _ in report.failures})
    print(f"fpcheck: {len(checks) - len(failed)} passed, {len(failed)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
