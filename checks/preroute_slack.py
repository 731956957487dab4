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

# Stages numbered below the clock tree's were timed with ideal clocks.
TREE_STEP    = 4


def clocks(stage):
    step = stage.split("_")[0]
    if not step.isdigit():
        raise common.CheckError(f"stage {stage} has no step number")
    return "ideal" if int(step) < TREE_STEP else "propagated"


def read_slacks(path):
    slacks = {}
    missing = []
    for key, values, line in common.read_facts(path, "endpoint slacks"):
        if key == "endpoint" and len(values) == 2:
            slacks[values[0]] = common.number(values[1], f"{path}:{line}")
        elif key == "missing" and len(values) == 1:
            missing.append(values[0])
        else:
            raise common.CheckError(f"{path}:{line}: unread line '{key} {' '.join(values)}'")
    return slacks, missing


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
        settings.update({"SLACK_SOURCE": "stage", "SLACK_CLOCKS": clocks(stage),
                         "SLACK_DEF": str(inputs.stage(level, stage)), "SLACK_ENDPOINTS": str(routed)})
        outputs[stage] = (output, settings)

    # The routed session names the endpoints, so it runs first.
    common.run_tools(jobs, 1, arguments.timeout)
    reference, _ = read_slacks(routed)
    if not reference:
        raise common.CheckError(f"{routed} names no endpoint")
    common.run_tools([(common.openroad(SESSION, arguments.threads), output.with_suffix(".log"), settings)
                      for output, settings in outputs.values()], arguments.jobs, arguments.timeout)

    failures = []
    rows = []
    for stage, (output, _) in outputs.items():
        slacks, missing = read_slacks(output)
        if missing:
            failures.append(f"{level} {stage}: {len(missing)} routed endpoints are not in the stage, such as {missing[0]}")
        gaps = sorted(((slacks[name] - slack, name) for name, slack in reference.items() if name in slacks),
                      reverse=True)
        if not gaps:
            raise common.CheckError(f"{output} times none of the routed endpoints")
        over = [gap for gap in gaps if gap[0] > OPTIMISM_PS]
        mean = sum(gap for gap, _ in gaps) / len(gaps)
        rows.append([level, stage, clocks(stage), len(gaps), f"{mean:+.1f}",
                     f"{gaps[0][0]:+.1f}", gaps[0][1], len(over)])
        if over:
            failures.append(f"{level} {stage}: {len(over)} of {len(gaps)} endpoints are more than "
                            f"{OPTIMISM_PS:.0f} ps better than routed, worst {over[0][0]:+.1f} ps at {over[0][1]}")
    worst_routed = min(reference.values())
    print(f"{level}: {len(reference)} worst routed endpoints, from {worst_routed:.1f} ps")
    common.table(rows, ["level", "stage", "clocks", "endpoints", "mean ps", "most optimistic ps", "at", "over"])
    return failures


def check(arguments):
    inputs = common.Inputs(arguments.data, arguments.case, arguments.threads)
    if inputs.data == "placed":
        raise common.CheckError("the placed databases have no routed, extracted slack; the check needs the routed levels")
    stages = arguments.stage or list(common.PRE_ROUTE)
    print(f"setup slack at the slow corner in mode func of the {ENDPOINTS} worst routed endpoints, "
          f"{inputs.describe()}")
    print(f"each pre-route stage ({', '.join(stages)}, parasitics estimated from placement) may be at most "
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
