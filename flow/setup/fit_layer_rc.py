#!/usr/bin/env python3
# ============================================================================
# fit_layer_rc.py
# Layer RC table fitted to the sign-off extraction
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import numpy

LAYERS     = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_ONLY = {"M8": 8.4e-3, "M9": 8.9e-3}
LENGTH_UM  = 20.0
TOLERANCE  = 0.15
LEAST_NETS = 50
OUTLIER    = 3.0
BANDS      = [(20, 50), (50, 100), (100, 200), (200, 1e9)]
SPEF_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}
PARTS      = ["lone", "crowded"]

# The layout tool's own crowding factors, which it takes for a layer given
# none: an estimate without factors equals 0.682 times the lone and 1.636
# times the crowded part of the length on every net (release 1.1's bank).
TOOL_CROWDING = (0.682, 1.636)

# Via resistance in ohm per cut, as the extraction rules and the sign-off
# take it; the table keeps it.
VIAS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}

# Stage databases whose unit estimates the fit reads
GLOBAL_ROUTE = "5_1_global_route"
PLACED       = "3_4_place_detail"
CLOCK_TREE   = "4_1_clock_tree"


class FitError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_spef(path):
    """Total capacitance (fF), the sum of resistances (ohm) and the pin count of every net."""
    path = Path(path)
    if not path.is_file():
        raise FitError(f"missing {path}")
    names, totals, resistance, pins = {}, {}, {}, {}
    cap_scale = res_scale = None
    section = None
    current = None
    with open(path, errors="replace") as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT":
                cap_scale = float(fields[1]) * SPEF_UNITS[fields[2].upper()]
            elif keyword == "*R_UNIT":
                res_scale = float(fields[1]) * SPEF_UNITS[fields[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise FitError(f"{path}: D_NET before the units")
                current = plain(names.get(fields[1], fields[1]))
                totals[current] = float(fields[2]) * cap_scale
                resistance[current] = 0.0
                pins[current] = 0
                section = None
            elif keyword in ("*CONN", "*CAP", "*END"):
                section = keyword
            elif keyword == "*RES":
                section = "res"
            elif section == "map" and re.match(r"\*\d+$", keyword):
                names[keyword] = fields[1]
            elif section == "res" and len(fields) == 4:
                resistance[current] += float(fields[3]) * res_scale
            elif section == "*CONN" and keyword in ("*I", "*P"):
                pins[current] += 1
    if not totals:
        raise FitError(f"{path} has no nets")
    return totals, resistance, pins


def read_kinds(path):
    if not Path(path).is_file():
        raise FitError(f"missing {path}")
    kinds = {}
    for line in Path(path).read_text().splitlines():
        name, kind = line.rsplit(" ", 1)
        kinds[plain(name)] = kind
    return kinds


def read_old(path):
    """Resistance (ohm/um), capacitance (fF/um) and crowding factors (lone,
    crowded) of each layer. A table from before the factors gives the layout
    tool's own, which it takes for a layer that is given none."""
    text = Path(path).read_text()
    old = {}
    block = re.search(r"set ::layer_table \{(.*?)\}", text, re.S)
    if block:
        fields = block.group(1).split()
        for index in range(0, len(fields), 5):
            layer, resistance, capacitance, lone, crowded = fields[index:index + 5]
            old[layer] = (float(resistance) * 1000, float(capacitance), (float(lone), float(crowded)))
    else:
        for line in text.splitlines():
            found = re.match(r"set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if found:
                old[found.group(1)] = (float(found.group(2)) * 1000, float(found.group(3)), TOOL_CROWDING)
    if sorted(old) != LAYERS:
        raise FitError(f"{path} does not give every layer of {', '.join(LAYERS)}")
    return old


def read_old_wires(path):
    """The values before global routing, as (ohm/um, fF/um) for signal and
    clock wires, and the run that they were fitted to."""
    text = Path(path).read_text()
    wires = {}
    for kind in ("signal", "clock"):
        found = re.search(rf"set_wire_rc -{kind}\s+-resistance (\S+) -capacitance (\S+)", text)
        if not found:
            raise FitError(f"{path} gives no {kind} wire values before global routing")
        wires[kind] = (float(found.group(1)) * 1000, float(found.group(2)))
    source = re.search(r"# Before global routing, per um of the Steiner tree, fitted to (.*)", text)
    return wires, source.group(1) if source else "run 011"


class Level:
    """One routed level: extraction, and the flow's estimates at unit values."""

    def __init__(self, name, spef, work):
        self.name = name
        self.capacitance, self.resistance, self.pins = read_spef(spef)
        folder = Path(work) / name
        route = folder / GLOBAL_ROUTE
        self.kinds = read_kinds(route / "kinds.txt")
        units = [read_spef(route / f"{layer}.{part}.spef") for layer in LAYERS for part in PARTS]
        self.via_ohms = read_spef(route / "vias.spef")[1]
        self.route_pins = units[2][2]
        # Per net: the lone and crowded parts of its length on each layer, in
        # the order M1 lone, M1 crowded, M2 lone, ...; resistance is the same
        # in both parts' estimates and is taken from the lone one.
        self.route_parts = {net: [unit[0].get(net, 0.0) for unit in units] for net in units[2][0]}
        self.route_c = {net: [parts[2 * index] + parts[2 * index + 1] for index in range(len(LAYERS))]
                        for net, parts in self.route_parts.items()}
        self.route_r = {net: [units[2 * index][1].get(net, 0.0) for index in range(len(LAYERS))]
                        for net in units[2][0]}
        self.placed = read_spef(folder / PLACED / "steiner.spef")
        self.placed_vias = read_spef(folder / PLACED / "vias.spef")[1]
        self.tree = read_spef(folder / CLOCK_TREE / "steiner.spef")
        self.tree_vias = read_spef(folder / CLOCK_TREE / "vias.spef")[1]
        self.tree_kinds = read_kinds(folder / CLOCK_TREE / "kinds.txt")

    def signal(self, net):
        return self.kinds.get(net, "SIGNAL") not in ("POWER", "GROUND", "CLOCK")

    def same(self, net, pins):
        """A net of the estimate is the routed one only with the same pins: the
        repairs after a stage reuse names and split nets."""
        return self.capacitance.get(net, 0) > 0 and self.pins.get(net) == pins.get(net)

    def route_samples(self):
        """Signal nets over 20 um by their global route, found in the extraction."""
        for net, lengths in self.route_c.items():
            if self.signal(net) and sum(lengths) > LENGTH_UM and self.same(net, self.route_pins):
                yield net, self.route_parts[net], self.route_r[net], self.via_ohms.get(net, 0.0)


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def relative_fit(rows, targets):
    """Least squares of the relative error. A net whose estimate is off by more
    than a factor of three after a plain first fit is a different net under the
    same name, or one that routing took elsewhere, and is left out."""
    matrix = numpy.array(rows, dtype=float)
    values = numpy.array(targets, dtype=float)
    first, *_ = numpy.linalg.lstsq(matrix, values, rcond=None)
    ratio = (matrix @ first) / values
    keep = (ratio > 1 / OUTLIER) & (ratio < OUTLIER)
    solution, *_ = numpy.linalg.lstsq(matrix[keep] / values[keep, None], numpy.ones(int(keep.sum())), rcond=None)
    return solution


def fit_layers(levels):
    """Resistance per layer, and capacitance per layer for a lone and a
    crowded wire. The table gives a layer's lone value as its capacitance
    and the crowded one as a factor of it. A layer with fewer than LEAST_NETS
    nets on it keeps what it had."""
    rows_c, targets_c, rows_r, targets_r = [], [], [], []
    for level in levels:
        for net, parts, resistances, via_ohms in level.route_samples():
            rows_c.append(parts)
            targets_c.append(level.capacitance[net])
            if level.resistance.get(net, 0) > via_ohms > 0 or (level.resistance.get(net, 0) > 0 and via_ohms == 0):
                rows_r.append(resistances)
                targets_r.append(level.resistance[net] - via_ohms)
    parts = numpy.array(rows_c)
    lengths = parts[:, 0::2] + parts[:, 1::2]
    used = [index for index, _ in enumerate(LAYERS) if numpy.count_nonzero(lengths[:, index] > 1.0) >= LEAST_NETS]
    columns = [2 * index + part for index in used for part in (0, 1)]
    capacitance = relative_fit(parts[:, columns], targets_c)
    resistance = relative_fit([[row[index] for index in used] for row in rows_r], targets_r)
    table = {}
    for position, index in enumerate(used):
        lone, crowded = capacitance[2 * position], capacitance[2 * position + 1]
        if lone <= 0 or crowded <= 0:
            raise FitError(f"{LAYERS[index]}: the fit gives a lone wire {lone:.4f} and a crowded one {crowded:.4f} fF/um")
        table[LAYERS[index]] = (resistance[position], lone, (1.0, crowded / lone))
    return table, len(rows_c)


def estimate(parts, table):
    """A net's capacitance from its lone and crowded lengths per layer."""
    total = 0.0
    for index, layer in enumerate(LAYERS):
        _, capacitance, (lone, crowded) = table[layer]
        total += capacitance * (lone * parts[2 * index] + crowded * parts[2 * index + 1])
    return total


def fit_wire(levels, clock, table):
    """One value pair for wires before routing. Capacitance is fitted to the
    Steiner estimates. Resistance is the fitted layers' weighted by the length
    that nets of the kind have on each after global routing, because the
    extracted sum of a net's resistances also holds its via stacks, which the
    table gives per cut."""
    rows_c, targets_c = [], []
    totals = numpy.zeros(len(LAYERS))
    for level in levels:
        lengths, _, pins = level.tree if clock else level.placed
        kinds = level.tree_kinds if clock else level.kinds
        for net, length in lengths.items():
            kind = kinds.get(net, "SIGNAL")
            if (kind == "CLOCK") != clock or kind in ("POWER", "GROUND") or length <= LENGTH_UM:
                continue
            if level.same(net, pins):
                rows_c.append([length])
                targets_c.append(level.capacitance[net])
        for net, layer_lengths in level.route_c.items():
            kind = level.kinds.get(net, "SIGNAL")
            if (kind == "CLOCK") == clock and kind not in ("POWER", "GROUND"):
                totals += numpy.array(layer_lengths)
    if len(rows_c) < LEAST_NETS:
        raise FitError(f"only {len(rows_c)} {'clock' if clock else 'signal'} nets to fit wires before routing")
    shares = totals / totals.sum()
    resistance = sum(share * table[layer][0] for share, layer in zip(shares, LAYERS))
    return resistance, relative_fit(rows_c, targets_c)[0], len(rows_c), shares


# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------

def within(estimate, extracted):
    return abs(estimate - extracted) <= TOLERANCE * extracted


def route_shares(level, table):
    """Share within 15% after global routing: all, by length band, by main layer."""
    total, bands, layers = [0, 0], {}, {}
    for net, parts, _, _ in level.route_samples():
        good = within(estimate(parts, table), level.capacitance[net])
        lengths = level.route_c[net]
        length = sum(lengths)
        band = next(f"{low:.0f}-{high:.0f} um" if high < 1e9 else f"over {low:.0f} um"
                    for low, high in BANDS if low < length <= high)
        layer = LAYERS[max(range(len(LAYERS)), key=lambda index: lengths[index])]
        for counts in (total, bands.setdefault(band, [0, 0]), layers.setdefault(layer, [0, 0])):
            counts[0] += good
            counts[1] += 1
    return total, bands, layers


def percent(counts):
    return f"{100 * counts[0] / counts[1]:.1f}% of {counts[1]}" if counts[1] else "none"


def report(levels, old, new):
    for level in levels:
        for label, table in (("stock table", old), ("fitted table", new)):
            total, bands, layers = route_shares(level, table)
            print(f"{level.name}, {label}: {percent(total)} nets within 15%")
            print("    by length: " + ", ".join(f"{band} {percent(counts)}" for band, counts in bands.items()))
            print("    by main layer: " + ", ".join(f"{layer} {percent(layers[layer])}"
                                                   for layer in LAYERS if layer in layers))


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def write_table(path, table, signal, clock, source, wire_source):
    lines = [
        "# " + "=" * 76,
        "# layer_rc.tcl",
        "# Wire resistance and capacitance per layer, both levels",
        "# " + "=" * 76,
        "",
        f"# Generated by flow/setup/fit_layer_rc.py (make layer-rc-fit) from {source}.",
        f"# The values before global routing are those fitted to {wire_source}.",
        "# Resistance in kilohm per um and capacitance in fF per um, per um of the",
        "# global route as the estimate draws it. After global routing the",
        "# estimate splits each net's length on a layer into a lone and a crowded",
        "# part, by how full the global route is along it, and the two factors",
        "# scale the layer's capacitance for each part. The stage hook sets the",
        "# factors. M8 and M9 carry power only and take the extraction rules'",
        "# resistance, as do the vias.",
        "",
        "#     layer  resistance   capacitance  lone   crowded",
        "set ::layer_table {",
    ]
    for layer in LAYERS:
        resistance, capacitance, (lone, crowded) = table[layer]
        lines.append(f"      {layer}     {resistance / 1000:.5e}  {capacitance:.5e}  {lone:.3f}  {crowded:.3f}")
    lines += [
        "}",
        "foreach {layer resistance capacitance lone crowded} $::layer_table {",
        "    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance",
        "}",
    ]
    for layer, resistance in POWER_ONLY.items():
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.1e}")
    lines += ["", "#               via          resistance"]
    for via, ohms in VIAS.items():
        lines.append(f"set_layer_rc    -via {via}      -resistance {ohms / 1000:.3e}")
    lines += [
        "",
        f"# Before global routing, per um of the Steiner tree, fitted to {wire_source}",
        f"set_wire_rc -signal -resistance {signal[0] / 1000:.5e} -capacitance {signal[1]:.5e}",
        f"set_wire_rc -clock  -resistance {clock[0] / 1000:.5e} -capacitance {clock[1]:.5e}",
        "",
    ]
    Path(path).write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fit the layer RC table to extracted routed nets.")
    parser.add_argument("--level", action="append", default=[],
                        help="LEVEL=SPEF: the sign-off's slow-corner extraction of a routed level")
    parser.add_argument("--table", default="flow/common/layer_rc.tcl")
    parser.add_argument("--source", required=True, help="the run that the extraction came from")
    parser.add_argument("--work", default="build/layer_rc")
    parser.add_argument("--fit-wires", action="store_true",
                        help="also fit the values before global routing again")
    parser.add_argument("--rewrite", metavar="TABLE",
                        help="fit nothing: write TABLE, of any earlier form, again in this form, its layers "
                             "without factors taking the layout tool's own")
    arguments = parser.parse_args()

    if arguments.rewrite:
        table = read_old(arguments.rewrite)
        wires, wire_source = read_old_wires(arguments.rewrite)
        write_table(arguments.table, table, wires["signal"], wires["clock"], arguments.source, wire_source)
        print(f"wrote {arguments.table} from {arguments.rewrite}")
        return 0

    if not arguments.level:
        raise FitError("give --level LEVEL=SPEF for each routed level to fit")
    old = read_old(arguments.table)
    levels = []
    for entry in arguments.level:
        name, _, spef = entry.partition("=")
        levels.append(Level(name, spef, arguments.work))
        print(f"{name}: {sum(1 for _ in levels[-1].route_samples())} signal nets over {LENGTH_UM:.0f} um "
              f"by their global route, paired with {spef}")

    fitted, count = fit_layers(levels)
    table = {layer: fitted.get(layer, old[layer]) for layer in LAYERS}
    print(f"layers fitted over {count} nets; a layer with fewer than {LEAST_NETS} nets on it keeps its value")
    print(f"{'layer':6} {'ohm/um was':>11} {'ohm/um':>9} {'lone fF/um was':>15} {'lone fF/um':>11} "
          f"{'crowded fF/um was':>18} {'crowded fF/um':>14}")
    for layer in LAYERS:
        kept = "" if layer in fitted else "  kept"
        was = old[layer][1] * old[layer][2][0], old[layer][1] * old[layer][2][1]
        now = table[layer][1] * table[layer][2][0], table[layer][1] * table[layer][2][1]
        print(f"{layer:6} {old[layer][0]:11.2f} {table[layer][0]:9.2f} {was[0]:15.4f} {now[0]:11.4f} "
              f"{was[1]:18.4f} {now[1]:14.4f}{kept}")

    # The values before global routing are fitted again only when asked. The
    # fit to run 024 lowered the signal wires' capacitance by 4% and raised
    # the clock wires' by 2.5%: the top's tree stage then read setup 25 ps
    # better than with run 011's values and ended 10.5 ps under its margin,
    # global routing found a miss of 125 ps, and the top's hold buffers nearly
    # doubled (runs 026 and 033). A fit to the mean of all nets makes the
    # stages before routing more optimistic on the long nets that decide.
    old_wires, wire_source = read_old_wires(arguments.table)
    signal = fit_wire(levels, False, table)
    clock = fit_wire(levels, True, table)
    for label, values in (("signal", signal), ("clock", clock)):
        mix = ", ".join(f"{layer} {100 * share:.0f}%" for layer, share in zip(LAYERS, values[3]) if share >= 0.005)
        print(f"before routing, {label}: {values[1]:.4f} fF/um over {values[2]} nets, {values[0]:.2f} ohm/um "
              f"from the layers by routed length ({mix}); in the table: {old_wires[label][1]:.4f} fF/um, "
              f"{old_wires[label][0]:.2f} ohm/um")
    if arguments.fit_wires:
        wire_source = arguments.source
    else:
        signal, clock = old_wires["signal"], old_wires["clock"]
        print(f"before routing: the values fitted to {wire_source} are kept (--fit-wires fits them again)")
    report(levels, old, table)
    write_table(arguments.table, table, signal, clock, arguments.source, wire_source)
    print(f"wrote {arguments.table}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except FitError as error:
        print(f"fit_layer_rc: {error}")
        sys.exit(1)
