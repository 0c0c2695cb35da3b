#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to an extraction.

Reads a routed DEF and a SPEF extracted from it at nominal capacitance, and
fits, over the signal nets, each routing layer's resistance and capacitance
per micron by least squares:

    total wire capacitance of a net = sum over layers of c_layer * length
    total resistance of a net       = sum over layers of r_layer * length
                                      + sum over cut layers of r_cut * cuts

The cut resistances are not fitted: they are the technology LEF's, which the
extraction uses. With --tcl it writes the settings that the layout flow's
estimates read (flow/wire_rc.tcl), with capacitance scaled per corner.
"""

import argparse
import re
import sys

import numpy as np

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]


def read_def(path):
    """Length per metal (um) and cuts per cut layer of each routed net."""
    units = None
    via_cuts = {}
    nets = {}
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        sys.exit(f"{path}: no UNITS line")
    units = float(match.group(1))
    # Generated vias: cut layer and number of cuts from ROWCOL
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        for block in vias.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", block)
            if not name:
                continue
            layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", block)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", block)
            if layers:
                count = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                via_cuts[name.group(1)] = (layers.group(1), count)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no NETS section")
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for block in section.group(1).split("\n    - ")[1:]:
        header, _, routing = block.partition("+ ROUTED")
        name = header.split()[0].replace("\\", "")
        if "+ USE SIGNAL" not in header and "+ USE CLOCK" not in header and "+ USE" in header:
            continue
        lengths = dict.fromkeys(METALS, 0.0)
        cuts = dict.fromkeys(CUTS, 0)
        for segment in re.split(r"\bNEW\b", routing):
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            rest = segment.split(layer, 1)[1]
            if "RECT" in rest or "VIRTUAL" in rest:
                rest = re.sub(r"RECT\s*\([^)]*\)", "", rest)
            points = point.findall(rest)
            tail = re.sub(r"\([^)]*\)", " ", rest).split()
            tail = [word for word in tail if word not in (";", "+", "SHAPE", "STRIPE", "TAPER")]
            x = y = None
            for px, py in points:
                nx = float(px) if px != "*" else x
                ny = float(py) if py != "*" else y
                if x is not None and layer in lengths:
                    lengths[layer] += (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny
            for word in tail:
                if word in via_cuts:
                    cut, count = via_cuts[word]
                elif re.match(r"^(Via\d)_", word):
                    cut, count = re.match(r"^(Via\d)_", word).group(1), 1
                else:
                    continue
                if cut in cuts:
                    cuts[cut] += count
        nets[name] = (lengths, cuts)
    return nets


def read_spef(path):
    """Total wire capacitance (pF, times C_UNIT) and summed resistance (ohm) of each net."""
    names = {}
    nets = {}
    c_unit = r_unit = None
    current = None
    in_res = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                current = names.get(key, key).replace("\\", "")
                nets[current] = [float(cap) * c_unit, 0.0]
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                in_res = False
            elif in_res and current is not None:
                fields = line.split()
                if len(fields) == 4:
                    nets[current][1] += float(fields[3]) * r_unit
            elif line.startswith("*") and current is None and not line.startswith("*NAME_MAP"):
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].strip()
    if c_unit is None or r_unit is None:
        sys.exit(f"{path}: no C_UNIT or R_UNIT")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="extraction at nominal capacitance")
    parser.add_argument("--lef", required=True, help="technology LEF, for the cut resistances")
    parser.add_argument("--corner-cap", nargs="*", default=[], metavar="CORNER=SCALE",
                        help="capacitance scale of each corner, as sign-off extracts it")
    parser.add_argument("--tcl", help="write the settings here")
    parser.add_argument("--source", help="a line naming the run that the DEF and SPEF come from")
    parser.add_argument("--min-length", type=float, default=20.0, help="least net length that the fit reads (um)")
    args = parser.parse_args()

    cut_ohms = {}
    layer = None
    for line in open(args.lef):
        match = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
        match = re.match(r"^\s*RESISTANCE\s+([0-9.]+)\s*;", line)
        if match and layer in CUTS:
            cut_ohms[layer] = float(match.group(1))
    if set(cut_ohms) != set(CUTS):
        sys.exit(f"cut resistances found for {sorted(cut_ohms)} only")

    routed = read_def(args.def_file)
    extracted = read_spef(args.spef)
    rows_l, cap, res = [], [], []
    for name, (lengths, cuts) in routed.items():
        if name not in extracted:
            continue
        total = sum(lengths.values())
        if total < args.min_length:
            continue
        rows_l.append([lengths[m] for m in METALS])
        cap.append(extracted[name][0])
        res.append(extracted[name][1] - sum(cut_ohms[c] * cuts[c] for c in CUTS))
    if len(rows_l) < 1000:
        sys.exit(f"only {len(rows_l)} nets matched between the DEF and the SPEF")
    lengths = np.array(rows_l)
    cap = np.array(cap)
    res = np.array(res)
    # Layers with little length in the sample are not fitted well
    used = lengths.sum(axis=0)
    c_fit, *_ = np.linalg.lstsq(lengths, cap, rcond=None)
    r_fit, *_ = np.linalg.lstsq(lengths, res, rcond=None)
    c_err = np.abs(lengths @ c_fit - cap) / cap
    r_err = np.abs(lengths @ r_fit - res) / np.maximum(res, 1e-9)

    print(f"{len(rows_l)} nets of at least {args.min_length} um")
    print(f"{'Layer':<8} {'length (mm)':>12} {'C (fF/um)':>10} {'R (ohm/um)':>11}")
    for index, metal in enumerate(METALS):
        print(f"{metal:<8} {used[index] / 1000:12.1f} {c_fit[index] * 1000:10.4f} {r_fit[index]:11.4f}")
    print(f"capacitance: median error {np.median(c_err):.3f}, 95% {np.percentile(c_err, 95):.3f}")
    print(f"resistance:  median error {np.median(r_err):.3f}, 95% {np.percentile(r_err, 95):.3f}")
    for metal, c_value, r_value in zip(METALS, c_fit, r_fit):
        if c_value <= 0 or r_value <= 0:
            sys.exit(f"{metal}: fit gave a value that is not positive")

    if args.tcl:
        scales = {}
        for item in args.corner_cap:
            corner, scale = item.split("=")
            scales[corner] = float(scale)
        if not scales:
            sys.exit("--tcl needs --corner-cap")
        share = used / used.sum()
        # Wire settings for estimates without layers: signal nets as the
        # routed signal mix, clock nets as their own layers, Metal4 and Metal5
        signal = (float(share @ r_fit), float(share @ c_fit))
        clock = (float(r_fit[3:5].mean()), float(c_fit[3:5].mean()))
        with open(args.tcl, "w") as out:
            out.write("# Wire resistance and capacitance of the layout flow's estimates\n")
            out.write("# Generated by scripts/rc_fit.py (make wire-rc) from a routed DEF and\n")
            out.write("# sign-off's nominal extraction of it; do not edit. flow/checks.tcl\n")
            out.write("# applies it (apply_wire_rc).\n")
            out.write(f"# Source: {args.source}\n" if args.source else "")
            out.write(f"# Fit over {len(rows_l)} nets of at least {args.min_length:g} um.\n")
            out.write(f"# Capacitance: median error {np.median(c_err):.3f}, 95th percentile "
                      f"{np.percentile(c_err, 95):.3f}; resistance: {np.median(r_err):.3f}, "
                      f"{np.percentile(r_err, 95):.3f}.\n")
            out.write("# Resistance in ohm per um (cuts: per cut), capacitance in fF per um at\n")
            out.write("# nominal; each corner scales capacitance as sign-off extracts it.\n\n")
            out.write("set wire_rc_layers {\n")
            for metal, c_value, r_value in zip(METALS, c_fit, r_fit):
                out.write(f"    {metal} {{{r_value:.4f} {c_value * 1000:.4f}}}\n")
            out.write("}\nset wire_rc_cuts {\n")
            for cut in CUTS:
                out.write(f"    {cut} {cut_ohms[cut]:g}\n")
            out.write("}\n")
            out.write(f"set wire_rc_signal {{{signal[0]:.4f} {signal[1] * 1000:.4f}}}\n")
            out.write(f"set wire_rc_clock  {{{clock[0]:.4f} {clock[1] * 1000:.4f}}}\n")
            out.write("set wire_rc_corner_cap {" + " ".join(f"{c} {v:g}" for c, v in scales.items()) + "}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
