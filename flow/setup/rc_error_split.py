#!/usr/bin/env python3
# ============================================================================
# rc_error_split.py
# Wire capacitance error after global routing, split by cause
# ============================================================================

# For each net that the correlation check compares (over 20 um by its global
# route, the same pins in the flow's estimate and the sign-off's slow-corner
# extraction), the estimate's error is the product of two parts:
#
#   length part  C_table(global-route lengths) / C_table(routed lengths)
#   per-um part  C_table(routed lengths) / C_extracted
#
# C_table prices each layer's length at the layer table's crowded-blind value
# (the table's capacitance with both crowding factors at 1). The global-route
# lengths per layer come from the flow's unit estimates (make layer-rc-fit),
# the routed ones from the routed layout's DEF. The per-um part is then set
# against two measures of how crowded a net is: the share of its global-route
# length that the layout tool's estimate counts as crowded, and the share of
# its extracted capacitance that couples to other nets.
#
# Fill bus nets of the top (the nets into the spine fill registers' D pins)
# are also compared at placement and after global routing, as capacitance and
# as the product of resistance and capacitance, which orders wire delay.

import argparse
import re
import sys
from pathlib import Path

import numpy

import fit_layer_rc

LAYERS     = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
LENGTH_UM  = 20.0
TOLERANCE  = 0.15
SPEF_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}
FILL_BUS   = re.compile(r"g_spine\[\d+\]\.u_spine\.fill_data_n\[\d+\]")


class SplitError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_spef(path, couplings=False):
    """Per net: total capacitance (fF), sum of resistances (ohm), pins as a
    sorted tuple, and, if asked, the coupling capacitance (fF)."""
    path = Path(path)
    if not path.is_file():
        raise SplitError(f"missing {path}")
    names, nets = {}, {}
    cap_scale = res_scale = None
    section = current = None
    with open(path, errors="replace") as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_scale = float(fields[1]) * SPEF_UNITS[fields[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(fields[1]) * SPEF_UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise SplitError(f"{path}: D_NET before the units")
                current = [float(fields[2]) * cap_scale, 0.0, [], 0.0]
                nets[plain(names.get(fields[1], fields[1]))] = current
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                current[2] = tuple(sorted(current[2]))
                section = None
            elif section == "map" and re.match(r"\*\d+$", key):
                names[key] = fields[1]
            elif section == "*CONN" and key in ("*I", "*P"):
                pin = fields[1]
                if pin.startswith("*"):
                    head, _, tail = pin.partition(":")
                    pin = names.get(head, head) + (":" + tail if tail else "")
                current[2].append(plain(pin))
            elif section == "*RES" and len(fields) == 4:
                current[1] += float(fields[3]) * res_scale
            elif section == "*CAP" and couplings and len(fields) == 4:
                current[3] += float(fields[3]) * cap_scale
    if not nets:
        raise SplitError(f"{path} has no nets")
    return nets


def read_table(path):
    """The table's capacitance per layer, with both crowding factors at 1."""
    try:
        return {layer: values[1] for layer, values in fit_layer_rc.read_old(path).items()}
    except fit_layer_rc.FitError as error:
        raise SplitError(str(error))


def read_lengths(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "grt:":
            lengths[plain(fields[1])] = float(fields[2])
    if not lengths:
        raise SplitError(f"{path} lists no nets")
    return lengths


def routed_lengths(path):
    """Wire length per layer of every signal net of a routed DEF, in um."""
    lengths = {}
    scale = None
    inside = False
    current = None
    layer = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("NETS "):
                inside = True
            elif text.startswith("END NETS"):
                break
            elif not inside:
                continue
            elif text.startswith("- "):
                current = lengths.setdefault(plain(text.split()[1]), dict.fromkeys(LAYERS, 0.0))
                layer = None
            elif current is not None and ("ROUTED" in text or text.startswith("NEW")):
                tokens = text.replace("(", " ( ").replace(")", " ) ").split()
                start = tokens.index("ROUTED") + 1 if "ROUTED" in tokens else tokens.index("NEW") + 1
                layer = tokens[start]
                points = []
                index = start + 1
                while index < len(tokens):
                    if tokens[index] == "(":
                        x, y = tokens[index + 1], tokens[index + 2]
                        last = points[-1] if points else (None, None)
                        points.append((float(x) if x != "*" else last[0], float(y) if y != "*" else last[1]))
                        index = tokens.index(")", index) + 1
                    elif tokens[index] == "RECT":
                        break
                    else:
                        index += 1
                if layer in current:
                    for (x0, y0), (x1, y1) in zip(points, points[1:]):
                        current[layer] += (abs(x1 - x0) + abs(y1 - y0)) / scale
    if scale is None or not lengths:
        raise SplitError(f"{path}: no units or no nets")
    return lengths


# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

def quantiles(values):
    values = numpy.asarray(values)
    return [numpy.percentile(values, share) for share in (10, 50, 90)]


def within(ratios):
    ratios = numpy.asarray(ratios)
    return 100.0 * numpy.mean(numpy.abs(ratios - 1.0) <= TOLERANCE)


def row(label, ratios):
    low, middle, high = quantiles(ratios)
    return f"  {label:<44} {len(ratios):>6} {middle:>7.3f} {low:>7.3f} {high:>7.3f} {within(ratios):>8.1f}"


def header(title):
    return [title, f"  {'':<44} {'nets':>6} {'median':>7} {'p10':>7} {'p90':>7} {'in 15%':>8}"]


def split_level(level, build, units, table):
    folder = Path(build) / level
    estimate = read_spef(folder / "5_1_global_route_slow.spef")
    extracted = read_spef(Path(build) / "signoff" / level / "parasitics" / "SS.spef", couplings=True)
    grt = read_lengths(folder / "5_1_global_route.lengths")
    routed = routed_lengths(folder / "6_final.def")
    route_units = Path(units) / level / "5_1_global_route"
    lone = {layer: read_spef(route_units / f"{layer}.lone.spef") for layer in LAYERS}
    crowded = {layer: read_spef(route_units / f"{layer}.crowded.spef") for layer in LAYERS}

    rows = []
    for net, length in grt.items():
        if length <= LENGTH_UM or net not in estimate or net not in extracted or net not in routed:
            continue
        if estimate[net][2] != extracted[net][2] or extracted[net][0] <= 0:
            continue
        route = {layer: lone[layer].get(net, (0.0,))[0] + crowded[layer].get(net, (0.0,))[0] for layer in LAYERS}
        crowd = sum(crowded[layer].get(net, (0.0,))[0] for layer in LAYERS)
        table_route = sum(route[layer] * table[layer] for layer in LAYERS)
        table_routed = sum(routed[net][layer] * table[layer] for layer in LAYERS)
        if table_route <= 0 or table_routed <= 0:
            continue
        rows.append({
            "net": net,
            "error": estimate[net][0] / extracted[net][0],
            "length": table_route / table_routed,
            "per_um": table_routed / extracted[net][0],
            "crowded": crowd / sum(route.values()),
            "coupling": extracted[net][3] / extracted[net][0],
        })
    if not rows:
        raise SplitError(f"{level}: no net to compare")

    lines = [f"{level}: {len(rows)} nets over {LENGTH_UM:.0f} um with the same pins in the estimate and the extraction",
             ""]
    lines += header("Estimate over extraction, and its two parts:")
    lines.append(row("whole error (the flow's estimate)", [item["error"] for item in rows]))
    lines.append(row("length part (global route over routed)", [item["length"] for item in rows]))
    lines.append(row("per-um part (crowding-blind table over extracted)", [item["per_um"] for item in rows]))
    lines.append("")

    for key, title in (("crowded", "share of the global route counted as crowded by the estimate"),
                       ("coupling", "coupling share of the extracted capacitance")):
        edges = numpy.percentile([item[key] for item in rows], [20, 40, 60, 80])
        lines += header(f"Per-um part by {title} (fifths):")
        bounds = [-numpy.inf, *edges, numpy.inf]
        for low, high in zip(bounds, bounds[1:]):
            members = [item["per_um"] for item in rows if low < item[key] <= high]
            if members:
                label = f"{max(low, 0):.2f} to {min(high, 1):.2f}"
                lines.append(row(label, members))
        correlation = numpy.corrcoef([item[key] for item in rows], [1 / item["per_um"] for item in rows])[0, 1]
        lines.append(f"  correlation of extracted fF per table fF with the share: {correlation:+.2f}")
        lines.append("")
    return lines


def fill_bus(build, units, table):
    """Fill bus nets of the top at placement and global route."""
    folder = Path(build) / "l15"
    extracted = read_spef(Path(build) / "signoff" / "l15" / "parasitics" / "SS.spef", couplings=True)
    stages = {"placement": read_spef(folder / "3_4_place_detail.spef"),
              "global route": read_spef(folder / "5_1_global_route_slow.spef")}
    members = [net for net, values in extracted.items()
               if any(FILL_BUS.search(pin) and pin.endswith(":D") for pin in values[2])]
    if not members:
        raise SplitError("l15: no net into a spine fill register's D pin")
    lines = [f"l15 fill bus: {len(members)} nets into the D pins of the spine fill registers", ""]
    lines += header("Estimate over extraction, same pins only:")
    others = []
    for label, estimate in stages.items():
        kept = [net for net in members if net in estimate and estimate[net][2] == extracted[net][2]]
        if not kept:
            lines.append(f"  {label}: no net with the same pins")
            continue
        lines.append(row(f"{label}, capacitance", [estimate[net][0] / extracted[net][0] for net in kept]))
        lines.append(row(f"{label}, resistance x capacitance",
                         [estimate[net][0] * estimate[net][1] / (extracted[net][0] * extracted[net][1])
                          for net in kept if extracted[net][1] > 0]))
        others = kept
    if others:
        lines.append(row("coupling share of extracted capacitance", [1 + extracted[net][3] / extracted[net][0]
                                                                      for net in others]))
        lines.append("  (the coupling row gives 1 + the share, so that its median reads as a ratio)")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Split the wire capacitance error after global routing by cause.")
    parser.add_argument("--build", default="build", help="build folder of the run to read")
    parser.add_argument("--units", default="build/layer_rc", help="unit estimates of make layer-rc-fit")
    parser.add_argument("--table", default="flow/common/layer_rc.tcl", help="layer table the run was built with")
    parser.add_argument("--run", required=True, help="the run that the build folder holds")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    table = read_table(arguments.table)
    lines = [f"Wire capacitance error after global routing, split by cause; {arguments.run}", ""]
    for level in ("l15_bank", "l15"):
        lines += split_level(level, arguments.build, arguments.units, table)
    lines += fill_bus(arguments.build, arguments.units, table)
    text = "\n".join(lines)
    print(text)
    if arguments.output:
        Path(arguments.output).write_text(text + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SplitError as error:
        print(f"rc_error_split: {error}")
        sys.exit(1)
