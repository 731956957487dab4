#!/usr/bin/env python3
# ============================================================================
# clock_tree.py
# Insertion delay, skew and slew of flat clock trees
# ============================================================================

import argparse
import sys

import common
import flat

NAME = "clock_tree"

INSERTION_PS = 595
SKEW_PS      = 100
MODES        = ("func", "shift")
CORNERS      = ("slow", "typical", "fast")


def check(arguments):
    inputs = common.Inputs(arguments.data, arguments.case, arguments.threads)
    print(f"clock trees of l15 with {common.BANK_COPIES} copies of l15_bank, {inputs.describe()}")
    if inputs.data == "placed":
        raise common.CheckError("the placed databases have no clock tree; the check needs the routed levels")
    print(f"insertion is the late arrival of the rising edge at each register and SRAM clock pin, "
          f"at most {INSERTION_PS} ps; skew is the spread of those arrivals over all sinks, at most {SKEW_PS} ps")
    runs = [(mode, corner) for mode in MODES for corner in CORNERS]
    folder = common.BUILD / NAME / inputs.data
    results = flat.run_sessions(inputs, runs, folder, arguments.threads, arguments.jobs, arguments.timeout)

    rows = []
    failures = []
    for (mode, corner), figures in results.items():
        where = f"{mode}/{corner}"
        registers, reached = figures["registers"]
        if reached < registers:
            failures.append(f"{registers - reached} of {registers} register clock pins reached by no clock at {where}")
        for clock in figures["clocks"]:
            name = clock["clock"]
            if not clock["sinks"]:
                failures.append(f"clock {name} reaches no sink at {where}")
                continue
            skew = clock["latest"] - clock["earliest"]
            slew = figures["slews"].get(name)
            if slew is None:
                raise common.CheckError(f"no slew figure for clock {name} at {where}")
            limit = "none" if slew["limit"] is None else f"{slew['limit']:.0f}"
            rows.append([where, name, clock["sinks"], f"{clock['earliest']:.1f}", f"{clock['latest']:.1f}",
                         f"{skew:.1f}", f"{slew['worst']:.1f}", limit])
            if clock["latest"] > INSERTION_PS:
                failures.append(f"{name} insertion {clock['latest']:.1f} ps at {clock['late_pin']} ({where})")
            if skew > SKEW_PS:
                failures.append(f"{name} skew {skew:.1f} ps from {clock['early_pin']} to {clock['late_pin']} ({where})")
            if slew["limit"] is not None and slew["worst"] > slew["limit"]:
                failures.append(f"{name} slew {slew['worst']:.1f} ps at {slew['pin']} over the SDC's "
                                f"{slew['limit']:.0f} ps ({where})")
            if clock["stray"]:
                print(f"note: {name} reaches {clock['stray']} register data pins at {where}")
    common.table(rows, ["mode/corner", "clock", "sinks", "earliest ps", "latest ps", "skew ps",
                        "worst slew ps", "SDC clock slew limit ps"])
    return failures


def main():
    parser = argparse.ArgumentParser(description="Flat clock insertion, skew and slew at each corner and mode.")
    parser.add_argument("--data", default="final", choices=("final", "placed"))
    parser.add_argument("--case", action="append", help="folder of small inputs, searched in order")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    return common.run(NAME, lambda: check(parser.parse_args()))


if __name__ == "__main__":
    sys.exit(main())
