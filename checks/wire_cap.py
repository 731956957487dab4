#!/usr/bin/env python3
# ============================================================================
# wire_cap.py
# Wire capacitance after global routing against extraction
# ============================================================================

import argparse
import sys
from pathlib import Path

import common

NAME = "wire_cap"

LENGTH_UM     = 20.0
TOLERANCE     = 0.15
SHARE         = 0.90
MATCHED_SHARE = 0.90
SESSION       = Path(__file__).with_name("wire_estimate.tcl")


def read_lengths(path):
    lengths = {}
    for number, line in enumerate(common.require(path, "global route lengths").read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] == "tool":
            continue
        if len(fields) != 4 or fields[0] != "grt:":
            raise common.CheckError(f"{path}:{number}: unread line '{line.strip()}'")
        lengths[common.spef_name(fields[1])] = common.number(fields[2], f"{path}:{number}")
    if not lengths:
        raise common.CheckError(f"{path} lists no nets")
    return lengths


def estimate(inputs, level, stage, threads, timeout):
    layout, guides = inputs.global_route(level, stage)
    folder = common.BUILD / NAME / inputs.data / level
    parasitics = folder / "global_route.spef"
    lengths = folder / "global_route_lengths.txt"
    for path in (parasitics, lengths):
        path.unlink(missing_ok=True)
    environment = {
        "ESTIMATE_LEVEL":    level,
        "ESTIMATE_DEF":      str(layout),
        "ESTIMATE_GUIDES":   str(guides),
        "ESTIMATE_SPEF":     str(parasitics),
        "ESTIMATE_LENGTHS":  str(lengths),
    }
    common.require(common.KIT, "kit restrictions, made by the flow")
    if level == common.TOP:
        environment["ESTIMATE_BANK_LEF"] = str(inputs.bank_abstract())
        environment["ESTIMATE_BANK_LIB"] = str(inputs.bank_view("slow"))
    folder.mkdir(parents=True, exist_ok=True)
    common.run_tool(common.openroad(SESSION, threads), folder / "estimate.log", timeout, environment)
    return layout, common.read_spef_totals(parasitics), read_lengths(lengths)


def compare(inputs, level, stage, threads, timeout):
    layout, estimated, lengths = estimate(inputs, level, stage, threads, timeout)
    extraction = inputs.spef(level, "slow")
    extracted = common.read_spef_totals(extraction)

    long_nets = [name for name, length in lengths.items() if length > LENGTH_UM]
    if not long_nets:
        raise common.CheckError(f"{layout} has no net longer than {LENGTH_UM:.0f} um")
    matched = [name for name in long_nets if name in estimated and name in extracted]
    within = []
    worst = []
    for name in matched:
        error = (estimated[name] - extracted[name]) / extracted[name] if extracted[name] > 0 else float("inf")
        if abs(error) <= TOLERANCE:
            within.append(name)
        worst.append((abs(error), error, name))
    worst.sort(reverse=True)

    share = len(within) / len(matched) if matched else 0.0
    found = len(matched) / len(long_nets)
    print(f"{level}: global route of {layout} against {extraction}")
    common.table([[f"{len(long_nets)}", f"{len(matched)}", f"{100 * found:.1f}", f"{len(within)}", f"{100 * share:.1f}"]],
                 ["nets over 20 um", "in both", "found %", "within 15 %", "share %"])
    for _, error, name in worst[:5]:
        print(f"    {name}: estimate {estimated[name]:.2f} fF, extracted {extracted[name]:.2f} fF ({100 * error:+.0f}%)")

    failures = []
    if found < MATCHED_SHARE:
        failures.append(f"{level}: only {100 * found:.1f}% of the long nets are in both the estimate and the extraction")
    if share < SHARE:
        failures.append(f"{level}: {100 * share:.1f}% of nets over {LENGTH_UM:.0f} um are within "
                        f"{100 * TOLERANCE:.0f}% of extraction, below {100 * SHARE:.0f}%")
    return failures


def check(arguments):
    inputs = common.Inputs(arguments.data, arguments.case, arguments.threads)
    if inputs.data == "placed":
        raise common.CheckError("the placed databases have no global route or extraction; the check needs the routed levels")
    print(f"wire capacitance estimated after global routing against the slow-corner extraction, {inputs.describe()}")
    print(f"nets longer than {LENGTH_UM:.0f} um by their global route; at least {100 * SHARE:.0f}% must lie within "
          f"{100 * TOLERANCE:.0f}%, and {100 * MATCHED_SHARE:.0f}% of them must be found in both")
    failures = []
    for level in arguments.level or common.LEVELS:
        failures += compare(inputs, level, arguments.stage, arguments.threads, arguments.timeout)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Wire capacitance after global routing against extraction.")
    parser.add_argument("--data", default="final", choices=("final", "placed"))
    parser.add_argument("--case", action="append", help="folder of small inputs, searched in order")
    parser.add_argument("--level", action="append", choices=common.LEVELS, help="one level only; both by default")
    parser.add_argument("--stage", default=common.GLOBAL_ROUTE, help="global route stage database")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    return common.run(NAME, lambda: check(parser.parse_args()))


if __name__ == "__main__":
    sys.exit(main())
