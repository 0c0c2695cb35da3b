#!/usr/bin/env python3
# =============================================================================
# fpcheck_cases.py  Generator of the floorplan check's DEF cases
# =============================================================================

import argparse
import pathlib
import re
import sys
import tempfile

CASES_DIRECTORY = pathlib.Path(__file__).resolve().parent

# -----------------------------------------------------------------------------
# Base layout in DEF units (1000 per um), as the floorplan stage lays it out
# -----------------------------------------------------------------------------

UNITS = 1000
DIE = (0, 0, 2347680, 1477980)
CORE = (10080, 11340, 2337600, 1466640)
SITE_WIDTH = 480
ROW_HEIGHT = 3780

BANK = "RM_IHPSG13_1P_256x64_c2_bm_bist"
TAG = "RM_IHPSG13_1P_64x64_c2_bm_bist"
MESH = "RM_IHPSG13_1P_256x32_c2_bm_bist"
FIFO = "RM_IHPSG13_2P_256x32_c2_bm_bist"

MACROS = {
    "bank_e0": ("u_cache_core.u_bank_array.g_bank\\[0\\].u_sram.g_256x64.u_macro", BANK, 299040, 1088640, "N"),
    "bank_e1": ("u_cache_core.u_bank_array.g_bank\\[1\\].u_sram.g_256x64.u_macro", BANK, 1263840, 1088640, "N"),
    "bank_e2": ("u_cache_core.u_bank_array.g_bank\\[2\\].u_sram.g_256x64.u_macro", BANK, 299040, 918540, "FS"),
    "bank_e3": ("u_cache_core.u_bank_array.g_bank\\[3\\].u_sram.g_256x64.u_macro", BANK, 1263840, 918540, "FS"),
    "bank_o0": ("u_cache_core.u_bank_array.g_bank\\[4\\].u_sram.g_256x64.u_macro", BANK, 299040, 778680, "N"),
    "bank_o1": ("u_cache_core.u_bank_array.g_bank\\[5\\].u_sram.g_256x64.u_macro", BANK, 1263840, 778680, "N"),
    "bank_o2": ("u_cache_core.u_bank_array.g_bank\\[6\\].u_sram.g_256x64.u_macro", BANK, 299040, 608580, "FS"),
    "bank_o3": ("u_cache_core.u_bank_array.g_bank\\[7\\].u_sram.g_256x64.u_macro", BANK, 1263840, 608580, "FS"),
    "req_fifo_0": ("u_cache_core.u_req_fifo0.u_sram.u_macro", FIFO, 380640, 11340, "FS"),
    "req_fifo_1": ("u_cache_core.u_req_fifo1.u_sram.u_macro", FIFO, 1263840, 11340, "FS"),
    "tag_0": ("u_cache_core.u_tag_unit.u_tag_bank0.g_64x64.u_macro", TAG, 299040, 521640, "N"),
    "tag_1": ("u_cache_core.u_tag_unit.u_tag_bank1.g_64x64.u_macro", TAG, 1263840, 521640, "N"),
    "mesh_buf": ("u_mesh_fetch.u_buffer.g_256x32.u_macro", MESH, 1631520, 1228500, "FS"),
    "out_fifo": ("u_out_fifo.u_macro.g_64x64.u_macro", TAG, 279360, 1228500, "FS"),
}

# Ports by edge, in the order of the plan
WRITE_PORTS = [("wr_axi_awaddr", 32, "OUTPUT"), ("wr_axi_awlen", 8, "OUTPUT"), ("wr_axi_awvalid", 0, "OUTPUT"),
               ("wr_axi_awready", 0, "INPUT"), ("wr_axi_wdata", 128, "OUTPUT"), ("wr_axi_wstrb", 16, "OUTPUT"),
               ("wr_axi_wlast", 0, "OUTPUT"), ("wr_axi_wvalid", 0, "OUTPUT"), ("wr_axi_wready", 0, "INPUT"),
               ("wr_axi_bresp", 2, "INPUT"), ("wr_axi_bvalid", 0, "INPUT"), ("wr_axi_bready", 0, "OUTPUT")]
READ_PORTS = [("rd_axi_araddr", 32, "OUTPUT"), ("rd_axi_arlen", 8, "OUTPUT"), ("rd_axi_arvalid", 0, "OUTPUT"),
              ("rd_axi_arready", 0, "INPUT"), ("rd_axi_rdata", 128, "INPUT"), ("rd_axi_rresp", 2, "INPUT"),
              ("rd_axi_rlast", 0, "INPUT"), ("rd_axi_rvalid", 0, "INPUT"), ("rd_axi_rready", 0, "OUTPUT")]
WEST_PORTS = [("reg_clk", 0, "INPUT"), ("reg_rst_n", 0, "INPUT"), ("reg_req", 0, "INPUT"), ("reg_we", 0, "INPUT"),
              ("reg_addr", 10, "INPUT"), ("reg_wdata", 16, "INPUT"), ("reg_ack", 0, "OUTPUT"),
              ("reg_rdata", 16, "OUTPUT"), ("irq", 0, "OUTPUT")]
CENTRE_PORTS = [("core_clk", 0, "INPUT"), ("core_rst_n", 0, "INPUT"), ("scan_en", 0, "INPUT"), ("scan_mode", 0, "INPUT")]
SCAN_PORTS = [(f"scan_{kind}[{chain}]", None, "INPUT" if kind == "in" else "OUTPUT")
              for chain in range(9) for kind in ("in", "out")]

FLOP = "sg13g2_sdfrbpq_1"
CELL = "sg13g2_sdfrbp_2"


# -----------------------------------------------------------------------------
# Layout parts
# -----------------------------------------------------------------------------

def bits(ports):
    names = []
    for name, width, direction in ports:
        if width is None or width == 0:
            names.append((name, direction))
        else:
            names.extend((f"{name}[{bit}]", direction) for bit in range(width))
    return names


def spread(names, start, end):
    step = (end - start) / max(len(names) - 1, 1)
    return [(name, direction, round((start + index * step) / 480) * 480) for index, (name, direction) in enumerate(names)]


def base_pins():
    """Every port at the place that the pin script gives it."""
    core_width = CORE[2] - CORE[0]
    scale = core_width / 2280000
    pins = []
    for name, direction, x in spread(bits(WRITE_PORTS), CORE[0] + 450000 * scale, CORE[0] + 950000 * scale):
        pins.append([name, direction, "Metal4", x, DIE[3]])
    for name, direction, x in spread(bits(READ_PORTS), CORE[0] + 1000000 * scale, CORE[0] + 1500000 * scale):
        pins.append([name, direction, "Metal4", x, DIE[3]])
    height = CORE[3] - CORE[1]
    for name, direction, y in spread(bits(WEST_PORTS), CORE[1] + 0.35 * height, CORE[1] + 0.65 * height):
        pins.append([name, direction, "Metal3", 0, round(y / 420) * 420])
    centre = CORE[0] + core_width / 2
    for name, direction, x in spread(bits(CENTRE_PORTS), centre - 7200, centre + 7200):
        pins.append([name, direction, "Metal4", x, 0])
    for name, direction, x in spread(bits(SCAN_PORTS), CORE[0] + 20160, CORE[0] + 20160 + 17 * 4800):
        pins.append([name, direction, "Metal4", x, 0])
    return pins


def scan_design(lengths, reg_chain):
    """Flops and nets of nine short chains; each entry is a flop name and its clock."""
    components = []
    nets = {"core_clk": [("PIN", "core_clk")], "reg_clk": [("PIN", "reg_clk")]}
    chains = [[(f"u_core.chain{chain}_{index}", "core_clk") for index in range(length)]
              for chain, length in enumerate(lengths)]
    chains.append(reg_chain)
    for chain, flops in enumerate(chains):
        previous = f"scan_in[{chain}]"
        nets[previous] = [("PIN", previous)]
        for name, clock in flops:
            components.append((name, FLOP, None))
            nets[clock].append((name, "CLK"))
            nets[previous].append((name, "SCD"))
            previous = f"{name}.q"
            nets[previous] = [(name, "Q")]
        nets[previous].append(("PIN", f"scan_out[{chain}]"))
    return components, nets


SYNC_CHAIN = [("u_reg_port.held\\[0\\]", "reg_clk"), ("u_reg_port.u_acknowledge_sync.stage1", "reg_clk"),
              ("u_reg_port.u_acknowledge_sync.stage2", "reg_clk"), ("u_reg_port.req_level", "reg_clk")]


def write_def(path, header, rows=None, macros=None, cells=(), pins=(), nets=None, blockages=(), special=None, die=DIE):
    core = CORE if rows is None else rows
    lines = [f"# generated by tests/cases/fpcheck_cases.py, do not edit"]
    lines += [f"# {line}" for line in header]
    lines += ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tarqeq_gdc ;",
              f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;"]
    sites = (core[2] - core[0]) // SITE_WIDTH
    lines.append(f"ROW ROW_0 CoreSite {core[0]} {core[1]} FS DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;")
    lines.append(f"ROW ROW_1 CoreSite {core[0]} {core[3] - ROW_HEIGHT} N DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;")
    components = []
    for slot, (name, master, x, y, orient) in (macros or {}).items():
        components.append(f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;")
    for name, master, place in cells:
        where = f" + PLACED ( {place[0]} {place[1]} ) N" if place else ""
        components.append(f"    - {name} {master}{where} ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, layer, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -105 -260 ) ( 105 260 ) + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")
    if blockages:
        lines.append(f"BLOCKAGES {len(blockages)} ;")
        lines += [f"    - PLACEMENT RECT ( {b[0]} {b[1]} ) ( {b[2]} {b[3]} ) ;" for b in blockages]
        lines.append("END BLOCKAGES")
    if special is not None:
        lines.append(f"SPECIALNETS {len(special)} ;")
        for name, use, layer in special:
            lines.append(f"    - {name} ( * {name} ) + USE {use}")
            lines.append(f"      + ROUTED {layer} 2200 + SHAPE STRIPE ( 10080 24000 ) ( 2337600 24000 ) ;")
        lines.append("END SPECIALNETS")
    if nets is not None:
        lines.append(f"NETS {len(nets)} ;")
        for name, connections in nets.items():
            pins_text = " ".join(f"( {component} {pin} )" for component, pin in connections)
            lines.append(f"    - {name} {pins_text} + USE SIGNAL ;")
        lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def moved(slot, dx=0, dy=0, orient=None):
    macros = dict(MACROS)
    name, master, x, y, old = macros[slot]
    macros[slot] = (name, master, x + dx, y + dy, orient or old)
    return macros


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def write_cases(directory):
    def case(name, checks, expect, **parts):
        header = [f"checks: {checks}", f"expect: {expect}"]
        if "config" in parts:
            header.append(f"config: {parts.pop('config')}")
        write_def(directory / f"fpcheck_{name}.def", header, **parts)

    # Macros and the centre channel
    case("good_macros", "macros,channel,halos", "pass", macros=MACROS,
         cells=[("u_csr.a", CELL, (20160, 400000)), ("u_coord_gen.b", CELL, (1150080, 300000))])
    case("bad_macro_row", "macros", "macros: not on one row", macros=moved("bank_e2", dy=-5 * ROW_HEIGHT))
    case("bad_macro_orient", "macros", "macros: tag_1 is MX, not R0", macros=moved("tag_1", orient="FS"))
    case("bad_macro_grid", "macros", "macros: off the manufacturing grid", macros=moved("mesh_buf", dx=3))
    case("bad_macro_sites", "macros", "macros: off the site and row grid", macros=moved("out_fifo", dx=200))
    case("bad_macro_outside", "macros", "macros: lies outside the core", macros=moved("req_fifo_1", dx=400000))
    case("bad_macro_order", "macros", "macros: row tag is not south",
         macros=moved("tag_0", dy=200 * ROW_HEIGHT) | {"tag_1": MACROS["tag_1"][:3] + (521640 + 200 * ROW_HEIGHT, "N")})
    case("bad_macro_gap", "macros", "macros: u_out_fifo.u_macro.g_64x64.u_macro leaves a gap of 9.60 um on its west side",
         macros=moved("out_fifo", dx=10080 + 9600 - 279360))
    case("bad_channel", "channel", "channel: centre channel is", macros=moved("bank_o1", dx=-40320))

    # Keep-outs on the sides without pins
    case("bad_halo_side", "halos", "halos: within 20.0 um of bank_e1",
         macros=MACROS, cells=[("u_xbar.c", CELL, (1263840 + 784480 + 4800, 1100000))])
    case("bad_halo_top", "halos", "halos: u_bank_array.d lies within 20.0 um of bank_e1",
         macros=MACROS, cells=[("u_bank_array.d", CELL, (1300320, 1088640 + 118780 + 5000))])

    # Spine density: spine_a narrowed to two rows and filled
    squeezed = dict(MACROS)
    spine_low = MACROS["bank_e2"][3] + 118780
    spine_low = (spine_low + ROW_HEIGHT - 1 - CORE[1]) // ROW_HEIGHT * ROW_HEIGHT + CORE[1]
    for slot in ("bank_e0", "bank_e1"):
        name, master, x, y, orient = squeezed[slot]
        squeezed[slot] = (name, master, x, spine_low + 2 * ROW_HEIGHT, orient)
    filling = [(f"u_bank.f{index}", CELL, (CORE[0] + index * 19200, spine_low)) for index in range(121)]
    filling += [(f"u_bank.g{index}", CELL, (CORE[0] + index * 19200, spine_low + ROW_HEIGHT)) for index in range(121)]
    case("bad_spine_density", "spines", "spines: spine_a is", macros=squeezed, cells=filling)

    # Pins
    pins = base_pins()
    case("good_pins", "pins", "pass", pins=pins)
    swapped = [list(pin) for pin in pins]
    first = next(index for index, pin in enumerate(swapped) if pin[0] == "wr_axi_wdata[3]")
    swapped[first][3], swapped[first + 1][3] = swapped[first + 1][3], swapped[first][3]
    case("bad_pin_order", "pins", "pins: write master out of the fabric port's order", pins=swapped)
    late = [list(pin) for pin in pins]
    for pin in late:
        if pin[0].startswith("wr_axi_b"):
            pin[3] += 1200000
    case("bad_pin_groups", "pins", "pins: the write master is not west of the read master", pins=late)
    side = [list(pin) for pin in pins]
    for pin in side:
        if pin[0] == "reg_addr[3]":
            pin[2], pin[3], pin[4] = "Metal4", 200160, DIE[3]
    case("bad_pin_side", "pins", "pins: reg_addr[3] is on the north edge, not west", pins=side)
    high = [list(pin) for pin in pins]
    high[0][2] = "TopMetal1"
    case("bad_pin_layer", "pins", "pins: wr_axi_awaddr[0] is on TopMetal1", pins=high)

    # Supply and signal layers
    supplies = [("VDD", "POWER", "TopMetal1"), ("VSS", "GROUND", "TopMetal2")]
    case("good_layers", "layers", "pass", special=supplies, nets={})
    case("bad_layers", "layers", "layers: special net scan_en (SIGNAL) uses a supply layer",
         special=supplies + [("scan_en", "SIGNAL", "TopMetal2")], nets={})

    # Scan chains, with the clock and scan ports alone
    scan_pins = [pin for pin in base_pins() if pin[0].startswith("scan_") or pin[0] in ("core_clk", "reg_clk")]
    components, nets = scan_design([3] * 8, SYNC_CHAIN)
    cells = [(name, master, None) for name, master, _ in components]
    case("good_scan", "scan", "pass", cells=cells, nets=nets, pins=scan_pins)
    components, nets = scan_design([3] * 8, SYNC_CHAIN)
    nets["core_clk"].remove(("u_core.chain2_1", "CLK"))
    nets["reg_clk"].append(("u_core.chain2_1", "CLK"))
    case("bad_scan_mixed", "scan", "scan: chain 2 mixes clocks", cells=cells, nets=nets, pins=scan_pins)
    components, nets = scan_design([3] * 8, SYNC_CHAIN[:2])
    cells = [(name, master, None) for name, master, _ in components]
    case("bad_scan_sync_end", "scan", "scan: chain 8 ends on the synchronizer stage",
         cells=cells, nets=nets, pins=scan_pins)
    components, nets = scan_design([6] + [3] * 7, SYNC_CHAIN)
    cells = [(name, master, None) for name, master, _ in components]
    case("bad_scan_balance", "scan", "scan: core_clk chains range from 3 to 6",
         cells=cells, nets=nets, pins=scan_pins)
    components, nets = scan_design([3] * 8, SYNC_CHAIN)
    cells = [(name, master, None) for name, master, _ in components]
    nets["u_core.chain5_2.q"].remove(("PIN", "scan_out[5]"))
    case("bad_scan_open", "scan", "scan: chain 5 branches or stops", cells=cells, nets=nets, pins=scan_pins)
    cells_plain = cells + [("u_csr.plain", "sg13g2_dfrbpq_1", None)]
    components, nets = scan_design([3] * 8, SYNC_CHAIN)
    case("bad_scan_plain", "scan", "scan: u_csr.plain is not a scan flop", cells=cells_plain, nets=nets, pins=scan_pins)

    # Outline: a square core and an empty one
    square = (CORE[0], CORE[1], CORE[0] + 1455300 - 1455300 % SITE_WIDTH, CORE[3])
    case("bad_aspect", "aspect", "aspect: target 1.6:1", rows=square, die=(0, 0, square[2] + 10080, DIE[3]))
    case("bad_utilization", "utilization", "utilization: at the floorplan", macros=MACROS)
    fixed_die = (0, 0, 2325600, 1462860)
    fixed_core = (10080, 11340, 2315520, 1451520)
    case("good_outline", "outline", "pass", rows=fixed_core, die=fixed_die)
    case("bad_outline", "outline", "outline: die 2335.68 by 1462.86 um",
         rows=(10080, 11340, 2325600, 1451520), die=(0, 0, 2335680, 1462860))

    # Settings above the signal layers, with the macro slots of the base
    slots = "\n".join(f"    {slot} {master} {{^{re.escape(name.replace(chr(92), ''))}$}}"
                      for slot, (name, master, *_) in MACROS.items())
    settings = [
        ("core_width", "2305.44"), ("core_height", "1440.18"), ("macro_halo", "20.0"), ("spine_density", "0.60"),
        ("channel_width", "180.0"), ("signal_layers", "Metal1-TopMetal1"), ("signal_layer_max", "Metal5"),
        ("pin_layer_vertical", "Metal4"), ("pin_layer_horizontal", "Metal3"), ("scan_chains_core", "8"),
        ("scan_chain_reg", "8"), ("scan_sync_pattern", "{sync[^.]*\\.stage1}"),
    ]
    lines = ["# generated by tests/cases/fpcheck_cases.py, do not edit"]
    lines += [f"set {name:<22} {value}" for name, value in settings]
    lines += ["set macro_slots {", slots, "}"]
    (directory / "fpcheck_bad_config.tcl").write_text("\n".join(lines) + "\n")
    case("bad_config", "config", "config: signal layers Metal1-TopMetal1", config="tests/cases/fpcheck_bad_config.tcl")


def main():
    parser = argparse.ArgumentParser(description="Writes the floorplan check's DEF cases.")
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead")
    args = parser.parse_args()
    if not args.check:
        write_cases(CASES_DIRECTORY)
        return 0
    with tempfile.TemporaryDirectory() as folder:
        write_cases(pathlib.Path(folder))
        stale = [path.name for path in sorted(pathlib.Path(folder).iterdir())
                 if not (CASES_DIRECTORY / path.name).exists()
                 or (CASES_DIRECTORY / path.name).read_text() != path.read_text()]
    for name in stale:
        print(f"tests/cases/{name} differs from its generator")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
