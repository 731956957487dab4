#!/usr/bin/env python3
# ============================================================================
# hold_census.py
# Table and JSON of the hold buffer census
# ============================================================================

import argparse
import json
import re
import sys

CLASSES = ("scan", "inputs", "outputs", "reg_to_reg", "partition", "sram")

NEAR_MISS = 50.0

STAGES = ("4_1_clock_tree", "5_1_global_route", "5_2_route", "5_3_eco")

CORES = [f"core{number}" for number in range(8)]
CORE_GROUP = "core0-7"
GROUPS = ("axi_r*", "axi_ar*", "other axi", "fill")

# Rows of records without port buses
FOLDED_CORE = "coreN, core not recorded"
NO_PORT = "no port start"
SEVERAL = "several port groups"

DEFINITIONS = {
    "trace": "From each buffer named hold*, back through non-inverting buffers (BUF*, HB*, the repair's or "
             "others such as port buffers) to the first other driver, the start, and forward through them to "
             "every other load, the ends. Inverters are netlist logic and end the trace.",
    "scan": "Every end is the SI pin of a scan flop (the start is a flop Q or QN, an inverter or a scan_in port).",
    "partition": "Not scan, and the start is a pin of a u_bank instance (master l15_bank) or every end is.",
    "sram": "Not the above, and the start is a pin of an SRAM macro (master fakeram*) or every end is.",
    "inputs": "Not the above, and the start is an input port.",
    "outputs": "Not the above, and every end is an output port.",
    "reg_to_reg": "Every other buffer: a register or logic start, and register, logic or mixed ends.",
    "stage": "The first of 4_1_clock_tree, 5_1_global_route, 5_2_route and 5_3_eco whose database holds the name.",
    "slvt": "Master name ends in _SL.",
    "padded pins": "The distinct ends of a class's buffers. The slack at a pin is its worst hold path at the fast "
                   "corner, to the pin where it is checked, or through it where it is logic.",
    "before": "Every hold buffer taken out in the session by remove_buffers (input net joined to the loads), "
              "parasitics from estimate_parasitics -placement with the extraction rules set, as in the routed "
              "stages.",
    "slow": "The same state as before, timed at the slow corner, since the repair pads hold at both corners.",
    "after": "The routed level as it stands, with the same estimate.",
    "routed": "The routed level as it stands, with the flow's extraction (extract_for_timing).",
    "capture minus launch": "Late clock arrival at the capture pin minus early arrival at the launch pin, at the "
                            "fast corner, on the worst hold path before repair. A port counts from the reference "
                            "pin of its delay; a partition or SRAM from its own clock pin. Pessimism removal is "
                            "not included.",
    "inputs by start": "The pins of the inputs class split by the start of their worst path before repair: the "
                       "port that starts the most of them, and the rest.",
    "percentile": "p90 is the value at or below which 90 % of the pins lie, interpolated.",
    "bus": "A port name without its bit index. Inputs take the bus of the start, outputs the buses of the ends.",
    "interface": "Buses grouped by the name's prefix before the first underscore: each coreN on its own row and "
                 "summed in core0-7, axi_r* (R channel), axi_ar* and the other axi buses, fill, and every other "
                 "bus alone. A pin of the inputs class belongs to the buses that start the inputs buffers which "
                 "pad it. Records without port buses place an input pin by the start of its worst path before "
                 "repair, and an output buffer by its port group, in which core numbers are folded.",
}


class CensusError(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise CensusError(f"{where}: '{text}' is not a number") from None


def bus_list(fields, index):
    if len(fields) <= index or fields[index] == "-":
        return []
    return fields[index].split(",")


def read_records(path):
    level = {"path": path, "stages": {}, "buffers": [], "ends": [], "hops": [], "worst": {}, "parasitics": {}}
    formats = set()
    with open(path) as channel:
        for count, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{count}"
            kind = fields[0]
            if kind == "level" and len(fields) == 2:
                level["level"] = fields[1]
            elif kind == "build" and len(fields) == 2:
                level["build"] = fields[1]
            elif kind == "hold_list" and len(fields) == 2:
                level["hold_list"] = fields[1].split(",")
            elif kind == "stage_total" and len(fields) == 3:
                level["stages"][fields[1]] = int(fields[2])
            elif kind == "reused_names" and len(fields) == 2:
                level["reused"] = int(fields[1])
            elif kind == "worst" and len(fields) == 3:
                level["worst"][fields[1]] = number(fields[2], where)
            elif kind == "parasitics" and len(fields) == 3:
                level["parasitics"][fields[1]] = fields[2]
            elif kind == "buffer" and len(fields) in (10, 11):
                name, master, klass, stage, start_kind, start, end_kinds, ends, group = fields[1:10]
                if klass not in CLASSES:
                    raise CensusError(f"{where}: no class {klass}")
                level["buffers"].append({
                    "name": name, "master": master, "class": klass, "stage": stage,
                    "start_kind": start_kind, "start": start, "end_kinds": end_kinds,
                    "ends": int(ends), "group": group, "end_buses": bus_list(fields, 10)})
                formats.add(("buffer", len(fields)))
            elif kind == "end" and len(fields) in (12, 13):
                pin, pin_kind, classes = fields[1:4]
                level["ends"].append({
                    "pin": pin, "kind": pin_kind, "classes": classes.split(","),
                    "routed": number(fields[4], where), "routed_skew": number(fields[5], where),
                    "after": number(fields[6], where), "before": number(fields[7], where),
                    "skew": number(fields[8], where), "before_slow": number(fields[9], where),
                    "start": fields[10], "end": fields[11], "input_buses": bus_list(fields, 12)})
                formats.add(("end", len(fields)))
            elif kind == "hop" and len(fields) == 4:
                level["hops"].append(fields[3] == "1")
            else:
                raise CensusError(f"{where}: unparsed line '{line.rstrip()}'")
    for key, record in (("level", "level"), ("build", "build"), ("hold_list", "hold_list"), ("reused", "reused_names")):
        if key not in level:
            raise CensusError(f"{path}: no {record} line, the session did not finish")
    for state in ("routed", "after", "before", "before_slow"):
        if state not in level["worst"]:
            raise CensusError(f"{path}: no worst {state} line, the session did not finish")

    # Records of older sessions carry no port buses, which every line must
    # then lack alike.
    level["buses_recorded"] = formats <= {("buffer", 11), ("end", 13)}
    if not level["buses_recorded"] and not formats <= {("buffer", 10), ("end", 12)}:
        raise CensusError(f"{path}: some buffer or end lines have port buses and some have not")
    return level


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return {"count": 0}
    return {
        "count": len(values),
        "worst": round(min(values), 2),
        "median": round(percentile(values, 0.5), 2),
        "p90": round(percentile(values, 0.9), 2),
        "best": round(max(values), 2),
        "under_zero": sum(1 for value in values if value < 0),
    }


def port_group(name):
    return re.sub(r"[0-9]+", "N", re.sub(r"\[[0-9]+\]$", "", name))


def port_bus(name):
    return re.sub(r"\[[0-9]+\]$", "", name)


def interface(bus):
    prefix = bus.split("_")[0]
    if bus in (FOLDED_CORE, NO_PORT, SEVERAL):
        return bus
    if re.fullmatch(r"core[0-9]+", prefix):
        return prefix
    if prefix == "axi":
        if bus.startswith("axi_ar"):
            return "axi_ar*"
        return "axi_r*" if bus.startswith("axi_r") else "other axi"
    return "fill" if prefix == "fill" else bus


# Indices of the buffers and padded pins on each bus
def interface_members(level):
    buffers, ends = level["buffers"], level["ends"]
    recorded = level["buses_recorded"]
    members = {"inputs": {}, "outputs": {}}

    def add(klass, bus, side, index):
        entry = members[klass].setdefault(bus, {"buffers": set(), "pins": set()})
        entry[side].add(index)

    # Older records fold the core number of an output group, so a group
    # names its bus only where one output port bus folds to it.
    output_buses = {port_bus(end["pin"]) for end in ends if end["kind"] == "port"}
    for index, buffer in enumerate(buffers):
        if buffer["class"] == "inputs":
            add("inputs", port_bus(buffer["start"]), "buffers", index)
        elif buffer["class"] == "outputs":
            if recorded:
                buses = buffer["end_buses"]
                if not buses:
                    raise CensusError(f"{level['path']}: output buffer {buffer['name']} has no port bus")
            elif buffer["group"] == "-":
                buses = [SEVERAL]
            else:
                buses = [bus for bus in output_buses if port_group(bus) == buffer["group"]]
                if len(buses) != 1:
                    buses = [FOLDED_CORE] if buffer["group"].startswith("coreN_") else [buffer["group"]]
            for bus in buses:
                add("outputs", bus, "buffers", index)

    for index, end in enumerate(ends):
        if "inputs" in end["classes"]:
            if recorded:
                buses = end["input_buses"]
                if not buses:
                    raise CensusError(f"{level['path']}: input pin {end['pin']} has no port bus")
            else:
                start = end["start"]
                buses = [port_bus(start)] if start != "-" and "/" not in start else [NO_PORT]
            for bus in buses:
                add("inputs", bus, "pins", index)
        if "outputs" in end["classes"]:
            add("outputs", port_bus(end["pin"]), "pins", index)
    return members


# Rows in table order, each with the buses that it sums
def interface_rows(buses):
    rows = {}
    for bus in buses:
        rows.setdefault(interface(bus), []).append(bus)
    ordered = {}
    cores = [name for name in rows if re.fullmatch(r"core[0-9]+", name)]
    if cores or FOLDED_CORE in rows:
        for name in sorted(set(CORES) | set(cores), key=lambda name: int(name[4:])):
            ordered[name] = sorted(rows.get(name, []))
        if FOLDED_CORE in rows:
            ordered[FOLDED_CORE] = rows[FOLDED_CORE]
        ordered[CORE_GROUP] = sorted(bus for name in cores + [FOLDED_CORE] for bus in rows.get(name, []))
    for name in GROUPS:
        if name in rows:
            ordered[name] = sorted(rows[name])
    for name in sorted(rows):
        if name not in ordered and name not in (NO_PORT, SEVERAL):
            ordered[name] = sorted(rows[name])
    for name in (SEVERAL, NO_PORT):
        if name in rows:
            ordered[name] = rows[name]
    return ordered


def summarize_interfaces(level):
    members = interface_members(level)
    result = {}
    for klass, buses in members.items():
        table = {}
        for row, names in interface_rows(buses).items():
            chosen = {"buffers": set(), "pins": set()}
            for bus in names:
                for side in chosen:
                    chosen[side] |= buses[bus][side]
            pins = [level["ends"][index] for index in chosen["pins"]]
            table[row] = {
                "buses": {bus: len(buses[bus]["buffers"]) for bus in names},
                "buffers": len(chosen["buffers"]),
                "padded_pins": len(pins),
                "slack_before": spread([end["before"] for end in pins]),
                "capture_minus_launch": spread([end["skew"] for end in pins]),
            }
        result[klass] = table
    return result


def summarize(level):
    buffers = level["buffers"]
    summary = {
        "level": level["level"],
        "build": level["build"],
        "records": level["path"],
        "parasitics": level["parasitics"],
        "worst_hold_fast": level["worst"],
        "buffers": len(buffers),
        "names_per_stage_database": level["stages"],
        "names_reused": level["reused"],
        "scan_hops": {"count": len(level["hops"]), "different_clock_nets": sum(level["hops"])},
        "classes": {},
    }

    # Name ranges of each inserting stage, where an overlap would point to
    # names that a later repair took again
    ranges = {}
    for buffer in buffers:
        index = int(re.sub(r"\D", "", buffer["name"]) or 0)
        low, high = ranges.get(buffer["stage"], (index, index))
        ranges[buffer["stage"]] = (min(low, index), max(high, index))
    summary["name_ranges"] = {stage: list(bounds) for stage, bounds in ranges.items()}

    masters = {}
    for buffer in buffers:
        masters[buffer["master"]] = masters.get(buffer["master"], 0) + 1
    summary["masters"] = dict(sorted(masters.items(), key=lambda item: -item[1]))
    summary["slvt"] = sum(count for master, count in masters.items() if master.endswith("_SL"))
    summary["hold_list"] = level["hold_list"]
    summary["off_list"] = sum(count for master, count in masters.items() if master not in level["hold_list"])

    for klass in CLASSES:
        members = [buffer for buffer in buffers if buffer["class"] == klass]
        stages = {stage: 0 for stage in STAGES}
        class_masters = {}
        groups = {}
        for buffer in members:
            stages[buffer["stage"]] = stages.get(buffer["stage"], 0) + 1
            class_masters[buffer["master"]] = class_masters.get(buffer["master"], 0) + 1
            if klass == "inputs":
                groups[port_group(buffer["start"])] = groups.get(port_group(buffer["start"]), 0) + 1
            elif klass == "outputs" and buffer["group"] != "-":
                groups[buffer["group"]] = groups.get(buffer["group"], 0) + 1
        pins = [end for end in level["ends"] if klass in end["classes"]]
        entry = {
            "buffers": len(members),
            "stages": stages,
            "masters": dict(sorted(class_masters.items(), key=lambda item: -item[1])),
            "slvt": sum(count for master, count in class_masters.items() if master.endswith("_SL")),
            "padded_pins": len(pins),
            "pins_without_hold_check": sum(1 for end in pins if end["before"] is None),
            "slack_before": spread([end["before"] for end in pins]),
            "slack_before_slow": spread([end["before_slow"] for end in pins]),
            "slack_after": spread([end["after"] for end in pins]),
            "slack_routed": spread([end["routed"] for end in pins]),
            "capture_minus_launch": spread([end["skew"] for end in pins]),
            "capture_minus_launch_routed": spread([end["routed_skew"] for end in pins]),
        }
        if groups:
            busiest = max(groups, key=groups.get)
            entry["busiest_port_group"] = {"name": busiest, "buffers": groups[busiest]}
        summary["classes"][klass] = entry

    # Input pins by the start of their worst path before repair
    inputs = [end for end in level["ends"] if "inputs" in end["classes"]]
    starts = {}
    for end in inputs:
        if end["start"] != "-":
            group = port_group(end["start"])
            starts[group] = starts.get(group, 0) + 1
    if starts:
        crowded = max(starts, key=starts.get)
        split = {
            crowded: [end for end in inputs if end["start"] != "-" and port_group(end["start"]) == crowded],
            "other": [end for end in inputs if end["start"] == "-" or port_group(end["start"]) != crowded],
        }
        summary["inputs_by_start"] = {
            name: {"padded_pins": len(pins), "slack_before": spread([end["before"] for end in pins]),
                   "capture_minus_launch": spread([end["skew"] for end in pins])}
            for name, pins in split.items()}

    # The estimate is judged where it matters, at pins near a miss as routed.
    gaps = [end["after"] - end["routed"] for end in level["ends"]
            if end["after"] is not None and end["routed"] is not None and end["routed"] < NEAR_MISS]
    summary["estimate_minus_routed_near_miss"] = spread(gaps)

    summary["interface_buses_recorded"] = level["buses_recorded"]
    summary["interfaces"] = summarize_interfaces(level)
    return summary


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def grouped(value):
    return f"{value:,}"


def lay_out(rows, header):
    rows = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    lines = []
    for row in rows:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def spread_cells(entry):
    if not entry["count"]:
        return ["0", "-", "-", "-", "-"]
    return [grouped(entry["count"]), grouped(entry["under_zero"]), figure(entry["worst"]),
            figure(entry["median"]), figure(entry["p90"])]


def skew_cells(entry):
    if not entry["count"]:
        return ["0", "-", "-", "-", "-"]
    return [grouped(entry["count"]), figure(entry["worst"]), figure(entry["median"]),
            figure(entry["p90"]), figure(entry["best"])]


def change(value):
    return f"{value:+,}" if value else "0"


def interface_lines(summary):
    before = summary.get("interfaces_before")
    rows = []
    for klass in ("inputs", "outputs"):
        now = summary["interfaces"][klass]
        then = before[klass] if before else {}
        buses = {bus for table in (now, then) for entry in table.values() for bus in entry["buses"]}
        entry = summary["classes"][klass]
        total = {"buffers": entry["buffers"], "padded_pins": entry["padded_pins"],
                 "slack_before": entry["slack_before"], "capture_minus_launch": entry["capture_minus_launch"]}
        lines = [(klass, total, before["classes"][klass] if before else 0)]
        empty = {"buffers": 0, "padded_pins": 0, "slack_before": {"count": 0}, "capture_minus_launch": {"count": 0}}
        for name in interface_rows(buses):
            part, earlier = now.get(name, empty), then.get(name, empty)["buffers"]
            if part["buffers"] or part["padded_pins"] or earlier or name in CORES + [CORE_GROUP]:
                lines.append((f"  {name}", part, earlier))
        for label, part, earlier in lines:
            slack, skew = part["slack_before"], part["capture_minus_launch"]
            counts = [grouped(part["buffers"])]
            if before:
                counts = [grouped(earlier), grouped(part["buffers"]), change(part["buffers"] - earlier)]
            rows.append([label] + counts + [
                grouped(part["padded_pins"]),
                grouped(slack["under_zero"]) if slack["count"] else "-",
                figure(slack.get("median")), figure(skew.get("median"))])

    text = ["Inputs and outputs by interface: buffers, padded pins, and at those pins before repair the pins",
            "under 0, the median slack and the median capture minus launch in ps:"]
    header = ["interface", "buffers", "pins", "under 0", "median", "capture-launch"]
    if before:
        text = [f"Inputs and outputs by interface: buffers of {before['build']} (before) and of this",
                "build (after), padded pins, and at those pins before repair the pins under 0, the median slack",
                "and the median capture minus launch in ps:"]
        header = ["interface", "before", "after", "change"] + header[2:]
    text.extend(lay_out(rows, header))

    for records, table in (("these records", summary["interfaces"]), ("the before records", before)):
        folded = table["outputs"].get(FOLDED_CORE, {"buffers": 0})["buffers"] if table else 0
        if folded:
            text.append(f"  The {grouped(folded)} output buffers on coreN groups in {records} name no core, since")
            text.append("  the records carry no port buses and fold the core number. They count in core0-7 alone.")
    if not summary["interface_buses_recorded"]:
        text.append("  These records carry no port buses, so input pins are placed by the start of their worst path")
        text.append("  before repair.")
    return text


def render(summaries):
    lines = ["Hold buffer census", ""]
    for summary in summaries:
        classes = summary["classes"]
        lines.append(f"{summary['level']}: {grouped(summary['buffers'])} hold buffers, {summary['build']}")
        lines.append("")

        rows = []
        for klass in CLASSES:
            entry = classes[klass]
            rows.append([klass, grouped(entry["buffers"])] + [grouped(entry["stages"].get(stage, 0)) for stage in STAGES]
                        + [grouped(entry["slvt"])])
            if klass == "outputs" and "busiest_port_group" in entry:
                busiest = entry["busiest_port_group"]
                rows.append([f"  on {busiest['name']}", grouped(busiest["buffers"])] + [""] * (len(STAGES) + 1))
        none = sum(count for entry in classes.values() for stage, count in entry["stages"].items() if stage not in STAGES)
        rows.append(["total", grouped(summary["buffers"])]
                    + [grouped(sum(entry["stages"].get(stage, 0) for entry in classes.values())) for stage in STAGES]
                    + [grouped(summary["slvt"])])
        lines.append("Buffers by class and by the stage that inserted them:")
        lines.extend(lay_out(rows, ["class", "buffers", *STAGES, "SLVT"]))
        if none:
            lines.append(f"  {grouped(none)} buffers are named in no stage database")
        lines.append("")

        lines.append("Hold buffers by cell, against the kit's hold buffer list:")
        rows = [[master, grouped(count), "on the list" if master in summary["hold_list"] else "OFF THE LIST"]
                for master, count in summary["masters"].items()]
        rows.append(["total", grouped(summary["buffers"]), f"{grouped(summary['off_list'])} off the list"])
        lines.extend(lay_out(rows, ["cell", "buffers", "kit(hold_buffers)"]))
        lines.append("")

        lines.append("Cells of the buffers by class:")
        for klass in CLASSES:
            masters = classes[klass]["masters"]
            if masters:
                text = ", ".join(f"{master} {grouped(count)}" for master, count in masters.items())
                lines.append(f"  {klass:<11} {text}")
        lines.append("")

        rows = []
        for klass in CLASSES:
            entry = classes[klass]
            rows.append([klass, grouped(entry["padded_pins"]), grouped(entry["pins_without_hold_check"])]
                        + spread_cells(entry["slack_before"])
                        + [figure(entry["slack_before_slow"].get("worst")), grouped(entry["slack_before_slow"].get("under_zero", 0))]
                        + [figure(entry["slack_routed"].get("worst")), figure(entry["slack_routed"].get("median"))])
            if klass == "inputs" and "inputs_by_start" in summary:
                for name, part in summary["inputs_by_start"].items():
                    label = f"  from {name}" if name != "other" else "  from the other ports"
                    rows.append([label, grouped(part["padded_pins"]), ""] + spread_cells(part["slack_before"]) + ["", "", "", ""])
        lines.append("Hold slack in ps of the padded pins: at the fast corner before repair (timed, under 0, worst,")
        lines.append("median, p90), at the slow corner before repair (worst, under 0), and at fast as routed (worst, median):")
        lines.extend(lay_out(rows, ["class", "pins", "no check", "timed", "under 0", "worst", "median", "p90",
                                    "slow worst", "slow under 0", "routed worst", "routed median"]))
        lines.append("")

        rows = []
        for klass in CLASSES:
            entry = classes[klass]
            rows.append([klass] + skew_cells(entry["capture_minus_launch"]))
            if klass == "inputs" and "inputs_by_start" in summary:
                for name, part in summary["inputs_by_start"].items():
                    label = f"  from {name}" if name != "other" else "  from the other ports"
                    rows.append([label] + skew_cells(part["capture_minus_launch"]))
        lines.append("Capture minus launch clock arrival in ps at the fast corner, on each pin's worst path before repair:")
        lines.extend(lay_out(rows, ["class", "pins", "least", "median", "p90", "most"]))
        lines.append("")

        lines.extend(interface_lines(summary))
        lines.append("")

        hops = summary["scan_hops"]
        gap = summary["estimate_minus_routed_near_miss"]
        lines.append(f"Scan hops with a hold buffer: {grouped(hops['count'])}, of which "
                     f"{grouped(hops['different_clock_nets'])} join flops on different clock nets.")
        lines.append(f"Worst hold at fast: routed {figure(summary['worst_hold_fast'].get('routed'))} ps, "
                     f"estimated with the buffers {figure(summary['worst_hold_fast']['after'])} ps, "
                     f"estimated without them {figure(summary['worst_hold_fast']['before'])} ps.")
        if gap["count"]:
            lines.append(f"Estimated minus routed slack with the buffers, at the {grouped(gap['count'])} padded pins "
                         f"under {NEAR_MISS:.0f} ps as routed: median {figure(gap['median'])} ps, p90 {figure(gap['p90'])} ps, "
                         f"from {figure(gap['worst'])} to {figure(gap['best'])} ps.")
        names = ", ".join(f"{stage} {grouped(count)}" for stage, count in summary["names_per_stage_database"].items())
        lines.append(f"hold* names in each stage database: {names}; names that left and came back: {summary['names_reused']}.")
        ranges = ", ".join(f"{stage} hold{low} to hold{high}" for stage, (low, high) in summary["name_ranges"].items())
        lines.append(f"Name ranges by inserting stage: {ranges}.")
        lines.append("")

    lines.append("Definitions")
    for key, text in DEFINITIONS.items():
        lines.append(f"  {key}: {text}")
    return "\n".join(lines) + "\n"


def compare(summaries, earlier):
    levels = {}
    for level in earlier:
        if level["level"] in levels:
            raise CensusError(f"{level['path']}: a second set of before records of {level['level']}")
        levels[level["level"]] = level
    names = [summary["level"] for summary in summaries]
    if sorted(names) != sorted(levels):
        raise CensusError(f"the before records hold {', '.join(sorted(levels))}, not {', '.join(sorted(names))}")
    for summary in summaries:
        level = levels[summary["level"]]
        interfaces = summarize_interfaces(level)
        summary["interfaces_before"] = {
            "records": level["path"],
            "build": level["build"],
            "buses_recorded": level["buses_recorded"],
            "classes": {klass: sum(1 for buffer in level["buffers"] if buffer["class"] == klass)
                        for klass in interfaces},
            **{klass: {name: {"buses": entry["buses"], "buffers": entry["buffers"]} for name, entry in table.items()}
               for klass, table in interfaces.items()},
        }


def main():
    parser = argparse.ArgumentParser(description="Tables of the hold buffer census from the session's records.")
    parser.add_argument("records", nargs="+", help="record file of hold_census.tcl, one per level")
    parser.add_argument("--json", required=True, help="machine-readable summary")
    parser.add_argument("--table", required=True, help="text table")
    parser.add_argument("--before", nargs=2, metavar=("TOP_RECORDS", "BANK_RECORDS"),
                        help="records of an earlier build, whose buffers by interface are set beside these")
    arguments = parser.parse_args()
    try:
        summaries = [summarize(read_records(path)) for path in arguments.records]
        if arguments.before:
            compare(summaries, [read_records(path) for path in arguments.before])
        with open(arguments.json, "w") as channel:
            json.dump({"definitions": DEFINITIONS, "levels": summaries}, channel, indent=2)
            channel.write("\n")
        text = render(summaries)
        with open(arguments.table, "w") as channel:
            channel.write(text)
    except (CensusError, OSError) as error:
        print(f"hold_census: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
