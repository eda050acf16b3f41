#!/usr/bin/env python3
"""Fit the flow's wire parasitics to the kit's extraction of a routed block.

Usage: fit_rc.py ROUTED.def NOMINAL.spef RUN_NAME > flow/rc.tcl

The placement and global-route estimates of OpenROAD take a resistance and a
capacitance per micron of each routing layer and a resistance per cut. The
platform's defaults differ from what OpenRCX extracts on this block (Metal5
capacitance less than half, Metal2 and Metal3 resistance several times
higher), so repairs before routing worked on the wrong loads. This script
reads the routed length of every net on each layer from the DEF and the
total capacitance and resistance of the net from a SPEF extracted at nominal
capacitance, fits per-layer values by least squares over nets longer than
50 um, and prints a Tcl file that sets them for the slow and fast corners.

Sign-off scales the nominal capacitance by 1.12 at the slow corner and 0.88
at the fast corner, and reads 20 ohm a cut on Via1 to Via4 and 4 ohm on
TopVia1, the values of the technology LEF. The printed file carries the same
scales and cut resistances.
"""

import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CORNER_SCALE = {"slow": 1.12, "fast": 0.88}
CUT_OHMS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0}
MIN_LENGTH_UM = 50.0

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
SEGMENT = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)")


def routed_lengths(def_path):
    """Net name -> {layer: length in um, 'cuts': count}."""
    nets = {}
    units = None
    inside = False
    name = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                nets[name] = {}
                continue
            match = SEGMENT.match(text)
            if not match or name is None:
                continue
            layer, rest = match.groups()
            if "RECT" in rest:
                continue
            points = POINT.findall(rest)
            entry = nets[name]
            if len(points) >= 2:
                x, y = int(points[0][0]), int(points[0][1])
                length = 0
                for px, py in points[1:]:
                    nx = x if px == "*" else int(px)
                    ny = y if py == "*" else int(py)
                    length += abs(nx - x) + abs(ny - y)
                    x, y = nx, ny
                entry[layer] = entry.get(layer, 0.0) + length / units
            if re.search(r"\)\s+[A-Za-z]\S*\s*;?\s*$", rest):
                entry["cuts"] = entry.get("cuts", 0) + 1
    if units is None or not nets:
        raise SystemExit(f"{def_path}: no units or no routed nets")
    return nets


def extracted(spef_path):
    """Net name -> (total capacitance in fF, summed resistance in ohm)."""
    names = {}
    values = {}
    c_scale = None
    r_scale = None
    state = None
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                number, unit = line.split()[1:3]
                c_scale = float(number) * {"PF": 1000.0, "FF": 1.0}[unit]
            elif line.startswith("*R_UNIT"):
                number, unit = line.split()[1:3]
                r_scale = float(number) * {"OHM": 1.0, "KOHM": 1000.0}[unit]
            elif line.startswith("*NAME_MAP"):
                state = "map"
            elif state == "map" and re.match(r"\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1].replace("\\", ""))
                values[net] = [float(fields[2]) * c_scale, 0.0]
                state = "net"
            elif line.startswith("*RES"):
                state = "res"
            elif state == "res" and line[:1].isdigit():
                values[net][1] += float(line.split()[3]) * r_scale
            elif line.startswith("*END"):
                state = "done"
    if c_scale is None or r_scale is None or not values:
        raise SystemExit(f"{spef_path}: no units or no nets")
    if abs(c_scale - 1000.0) > 1e-9:
        raise SystemExit(f"{spef_path}: capacitance is scaled ({c_scale / 1000} PF); give a nominal extraction")
    return values


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    def_path, spef_path, run = sys.argv[1:]
    lengths = routed_lengths(def_path)
    parasitics = extracted(spef_path)
    rows = []
    cap = []
    res = []
    for net, entry in lengths.items():
        if net not in parasitics:
            continue
        if any(layer not in LAYERS + ["cuts"] for layer in entry):
            continue
        if sum(entry.get(layer, 0.0) for layer in LAYERS) < MIN_LENGTH_UM:
            continue
        rows.append([entry.get(layer, 0.0) for layer in LAYERS] + [entry.get("cuts", 0)])
        cap.append(parasitics[net][0])
        res.append(parasitics[net][1])
    if len(rows) < 1000:
        raise SystemExit(f"only {len(rows)} nets to fit")
    matrix = np.array(rows)
    c_fit = np.linalg.lstsq(matrix, np.array(cap), rcond=None)[0]
    r_fit = np.linalg.lstsq(matrix, np.array(res), rcond=None)[0]
    c_error = np.median(np.abs(matrix @ c_fit - cap) / np.array(cap))
    r_error = np.median(np.abs(matrix @ r_fit - res) / np.maximum(np.array(res), 1e-9))
    if np.any(c_fit[:4] <= 0) or np.any(r_fit[:4] <= 0) or c_error > 0.2 or r_error > 0.1:
        raise SystemExit(f"fit rejected: C {c_fit} (error {c_error:.3f}), R {r_fit} (error {r_error:.3f})")
    totals = matrix[:, :4].sum(axis=0)
    average_c = float(totals @ c_fit[:4] / totals.sum())
    average_r = float(totals @ r_fit[:4] / totals.sum())

    out = sys.stdout
    out.write("# Generated by flow/fit_rc.py from the routed DEF and the nominal OpenRCX\n")
    out.write(f"# extraction of run {run}; do not edit by hand.\n")
    out.write(f"# Least-squares fit over {len(rows)} nets of at least {MIN_LENGTH_UM:.0f} um routed on\n")
    out.write(f"# Metal2 to Metal5: median error {100 * c_error:.1f}% in capacitance and\n")
    out.write(f"# {100 * r_error:.1f}% in resistance. Fitted per micron at nominal capacitance:\n")
    for layer, c_value, r_value in zip(LAYERS, c_fit, r_fit):
        out.write(f"#   {layer:7s} {c_value:.4f} fF, {r_value:.4f} ohm\n")
    out.write(f"#   average {average_c:.4f} fF, {average_r:.4f} ohm (weighted by routed length)\n")
    out.write("# Units: kohm and pF per micron, kohm per cut.\n\n")
    for corner, scale in CORNER_SCALE.items():
        out.write(f"# {corner} corner: capacitance times {scale}\n")
        for layer, c_value, r_value in zip(LAYERS, c_fit, r_fit):
            out.write(f"set_layer_rc -corner {corner} -layer {layer} "
                      f"-resistance {r_value / 1000:.6e} -capacitance {c_value * scale / 1000:.6e}\n")
        # Metal1 carries no signal route here; it takes Metal2's values.
        out.write(f"set_layer_rc -corner {corner} -layer Metal1 "
                  f"-resistance {r_fit[0] / 1000:.6e} -capacitance {c_fit[0] * scale / 1000:.6e}\n")
        for cut, ohms in CUT_OHMS.items():
            out.write(f"set_layer_rc -corner {corner} -via {cut} -resistance {ohms / 1000:.6e}\n")
        for kind in ("signal", "clock"):
            out.write(f"set_wire_rc -corner {corner} -{kind} "
                      f"-resistance {average_r / 1000:.6e} -capacitance {average_c * scale / 1000:.6e}\n")
        out.write("\n")


if __name__ == "__main__":
    main()
