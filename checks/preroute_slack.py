#!/usr/bin/env python3
# ============================================================================
# preroute_slack.py
# Pre-route stage slack against routed, extracted slack
# ============================================================================

import argparse
import sys
from pathlib import Path

import common

NAME = "preroute_slack"

ENDPOINTS    = 200
OPTIMISM_PS  = 30.0
SESSION      = Path(__file__).with_name("stage_slack.tcl")

# Stages numbered below the clock tree's were timed with ideal clocks. Each
# stage is timed with the parasitics that the flow estimated for it, and with
# the margin that the flow gave it (flow/common/margins.tcl).
TREE_STEP    = 4
MARGINS      = {"3": "place", "4": "clock_tree", "5": "global_route"}


def clocks(stage):
    step = stage.split("_")[0]
    if not step.isdigit():
        raise common.CheckError(f"stage {stage} has no step number")
    return "ideal" if int(step) < TREE_STEP else "propagated"


def margin_key(stage):
    step = stage.split("_")[0]
    if step not in MARGINS:
        raise common.CheckError(f"stage {stage} has no margin in the flow")
    return MARGINS[step]


def read_slacks(path):
    """Slack of each endpoint, and its worst path: start, launch and capture clock, arrival."""
    slacks = {}
    paths = {}
    missing = []
    for key, values, line in common.read_facts(path, "endpoint slacks"):
        where = f"{path}:{line}"
        if key == "endpoint" and len(values) == 2:
            slacks[values[0]] = common.number(values[1], where)
        elif key == "endpoint" and len(values) == 7:
            slacks[values[0]] = common.number(values[1], where)
            paths[values[0]] = (values[2], *(common.number(value, where) for value in values[3:]))
        elif key == "missing" and len(values) == 1:
            missing.append(values[0])
        else:
            raise common.CheckError(f"{where}: unread line '{key} {' '.join(values)}'")
    return slacks, paths, missing


# ----------------------------------------------------------------------------
# Classes and causes
# ----------------------------------------------------------------------------

def pin_class(name, level):
    instance = name.rpartition("/")[0]
    if not instance:
        return "port"
    if instance.endswith("u_macro"):
        return "sram"
    if level == common.TOP and instance.startswith("u_bank") and "." not in instance:
        return "partition"
    return "register"


def path_class(start, end, level):
    """The class of a path: its most specific end, ports and partition pins first."""
    classes = {pin_class(start, level), pin_class(end, level)}
    for kind in ("partition", "port", "sram"):
        if kind in classes:
            return kind
    return "register"


def causes(stage_path, routed_path, level):
    """Slack gained at the stage by the capture clock, the launch clock, the data path and the rest.
    An input port's delay counts from a reference register's clock, which its
    arrival already holds, and a partition's output arc holds the partition's
    own tree, so the launch of either is left in the data path."""
    start, stage_launch, stage_capture, stage_arrival, stage_required = stage_path
    _, routed_launch, routed_capture, routed_arrival, routed_required = routed_path
    if pin_class(start, level) in ("port", "partition"):
        stage_launch = routed_launch = 0.0
    capture = stage_capture - routed_capture
    launch = routed_launch - stage_launch
    data = (routed_arrival - routed_launch) - (stage_arrival - stage_launch)
    rest = (stage_required - stage_capture) - (routed_required - routed_capture)
    return capture, launch, data, rest


def environment(inputs, level, output):
    settings = {
        "SLACK_LEVEL":    level,
        "SLACK_SDC":      str(inputs.sdc(level)),
        "SLACK_OUTPUT":   str(output),
    }
    if level == common.TOP:
        settings["SLACK_BANK_LEF"] = str(inputs.bank_abstract())
        settings["SLACK_BANK_LIB"] = str(inputs.bank_view("slow"))
    return settings


def compare(inputs, level, stages, arguments):
    folder = common.BUILD / NAME / inputs.data / level
    folder.mkdir(parents=True, exist_ok=True)
    common.require(common.KIT, "kit restrictions, made by the flow")

    routed = folder / "routed.txt"
    routed.unlink(missing_ok=True)
    settings = environment(inputs, level, routed)
    settings.update({"SLACK_SOURCE": "routed", "SLACK_CLOCKS": "propagated", "SLACK_COUNT": str(ENDPOINTS),
                     "SLACK_NETLIST": str(inputs.netlist(level)), "SLACK_SPEF": str(inputs.spef(level, "slow"))})
    jobs = [(common.openroad(SESSION, arguments.threads), folder / "routed.log", settings)]
    outputs = {}
    for stage in stages:
        output = folder / f"{stage}.txt"
        output.unlink(missing_ok=True)
        settings = environment(inputs, level, output)
        settings.update({"SLACK_SOURCE": "stage", "SLACK_CLOCKS": clocks(stage), "SLACK_ENDPOINTS": str(routed),
                         "SLACK_MARGIN": margin_key(stage)})
        estimate = inputs.stage_estimate(level, stage)
        if estimate:
            settings.update({"SLACK_STAGE_NETLIST": str(estimate[0]), "SLACK_STAGE_SPEF": str(estimate[1])})
        else:
            settings["SLACK_DEF"] = str(inputs.stage(level, stage))
        outputs[stage] = (output, settings)

    # The routed session names the endpoints, so it runs first.
    common.run_tools(jobs, 1, arguments.timeout)
    reference, routed_paths, _ = read_slacks(routed)
    if not reference:
        raise common.CheckError(f"{routed} names no endpoint")
    common.run_tools([(common.openroad(SESSION, arguments.threads), output.with_suffix(".log"), settings)
                      for output, settings in outputs.values()], arguments.jobs, arguments.timeout)

    failures = []
    rows = []
    split = []
    for stage, (output, _) in outputs.items():
        slacks, paths, missing = read_slacks(output)
        if missing:
            failures.append(f"{level} {stage}: {len(missing)} routed endpoints are not in the stage, such as {missing[0]}")
        gaps = sorted(((slacks[name] - slack, name) for name, slack in reference.items() if name in slacks),
                      reverse=True)
        if not gaps:
            raise common.CheckError(f"{output} times none of the routed endpoints")
        over = [gap for gap in gaps if gap[0] > OPTIMISM_PS]
        mean = sum(gap for gap, _ in gaps) / len(gaps)
        tenth = gaps[len(gaps) // 10][0]
        rows.append([level, stage, clocks(stage), len(gaps), f"{mean:+.1f}", f"{tenth:+.1f}",
                     f"{gaps[0][0]:+.1f}", gaps[0][1], len(over)])
        split += cause_rows(level, stage, slacks, paths, reference, routed_paths)
        if over:
            failures.append(f"{level} {stage}: {len(over)} of {len(gaps)} endpoints are more than "
                            f"{OPTIMISM_PS:.0f} ps better than routed, worst {over[0][0]:+.1f} ps at {over[0][1]}")
    worst_routed = min(reference.values())
    print(f"{level}: {len(reference)} worst routed endpoints, from {worst_routed:.1f} ps")
    common.table(rows, ["level", "stage", "clocks", "endpoints", "mean ps", "90th percentile ps", "most optimistic ps",
                        "at", "over"])
    print(f"{level}: mean slack gained at each stage over routed, by path class and cause (ps); the last "
          f"column holds uncertainty with the stage margin, setup time and clock pessimism removal")
    common.table(split, ["level", "stage", "class", "paths", "gap", "worst", "capture clock", "launch clock",
                         "data path", "check"])
    return failures


def cause_rows(level, stage, slacks, paths, reference, routed_paths):
    groups = {}
    for name, routed_slack in reference.items():
        if name not in slacks or name not in paths or name not in routed_paths:
            continue
        kind = path_class(routed_paths[name][0], name, level)
        gap = slacks[name] - routed_slack
        groups.setdefault(kind, []).append((gap, *causes(paths[name], routed_paths[name], level)))
    rows = []
    for kind, entries in sorted(groups.items()):
        count = len(entries)
        means = [sum(entry[index] for entry in entries) / count for index in range(5)]
        rows.append([level, stage, kind, count, f"{means[0]:+.1f}", f"{max(entry[0] for entry in entries):+.1f}",
                     *(f"{mean:+.1f}" for mean in means[1:])])
    return rows


def check(arguments):
    inputs = common.Inputs(arguments.data, arguments.case, arguments.threads)
    if inputs.data == "placed":
        raise common.CheckError("the placed databases have no routed, extracted slack; the check needs the routed levels")
    stages = arguments.stage or list(common.PRE_ROUTE)
    print(f"setup slack at the slow corner in mode func of the {ENDPOINTS} worst routed endpoints, "
          f"{inputs.describe()}")
    print(f"each pre-route stage ({', '.join(stages)}, with the flow's own estimates) may be at most "
          f"{OPTIMISM_PS:.0f} ps better than the routed, extracted slack")
    failures = []
    errors = []
    for level in arguments.level or common.LEVELS:
        try:
            failures += compare(inputs, level, stages, arguments)
        except common.CheckError as error:
            errors.append(str(error))
    if errors:
        raise common.CheckError("; ".join(errors + failures))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Pre-route slack against routed slack on the worst endpoints.")
    parser.add_argument("--data", default="final", choices=("final", "placed"))
    parser.add_argument("--case", action="append", help="folder of small inputs, searched in order")
    parser.add_argument("--level", action="append", choices=common.LEVELS, help="one level only; both by default")
    parser.add_argument("--stage", action="append", help="one pre-route stage only; all by default")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    return common.run(NAME, lambda: check(parser.parse_args()))


if __name__ == "__main__":
    sys.exit(main())
