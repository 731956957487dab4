#!/usr/bin/env python3
# ============================================================================
# wire_cap.py
# Wire capacitance after global routing against extraction
# ============================================================================

import argparse
import sys

import common

NAME = "wire_cap"

LENGTH_UM     = 20.0
TOLERANCE     = 0.15
SHARE         = 0.90
MATCHED_SHARE = 0.90


BANDS = [(20, 50), (50, 100), (100, 200), (200, float("inf"))]


def read_lengths(path):
    lengths = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] == "tool":
            continue
        if len(fields) < 4 or fields[0] != "grt:":
            raise common.CheckError(f"{path}:{number}: unread line '{line.strip()}'")
        lengths[common.spef_name(fields[1])] = common.number(fields[2], f"{path}:{number}")
    if not lengths:
        raise common.CheckError(f"{path} lists no nets")
    return lengths


def band(length):
    for low, high in BANDS:
        if low < length <= high:
            return f"{low}-{high} um" if high != float("inf") else f"over {low} um"
    return "short"


def compare(inputs, level, stage):
    """The flow's own estimate after global routing against the sign-off's
    extraction. A net is paired only where both give it the same pins, by
    instance and pin name.

    The repairs of the routed stages split long nets with a buffer, and the
    driver's part keeps the net's name while the rest of the wire moves to
    the buffer's new net. Counting pins alone pairs a stub of a few um with
    the whole wire of the estimate."""
    estimate = inputs.stage_estimate(level, stage)
    if estimate is None:
        raise common.CheckError(f"no estimate of {level} at {stage}")
    _, parasitics = estimate
    lengths = read_lengths(inputs.stage_lengths(level, stage))
    estimated = common.read_spef_totals(parasitics)
    estimated_pins = common.read_spef_pins(parasitics)
    extraction = inputs.spef(level, "slow")
    extracted = common.read_spef_totals(extraction)
    extracted_pins = common.read_spef_pins(extraction)

    long_nets = [name for name, length in lengths.items() if length > LENGTH_UM]
    if not long_nets:
        raise common.CheckError(f"{level} has no net longer than {LENGTH_UM:.0f} um after global routing")
    in_both = [name for name in long_nets if name in estimated and name in extracted]
    matched = [name for name in in_both if estimated_pins.get(name) == extracted_pins.get(name)]
    split = len(in_both) - len(matched)
    within = []
    worst = []
    bands = {}
    for name in matched:
        error = (estimated[name] - extracted[name]) / extracted[name] if extracted[name] > 0 else float("inf")
        good = abs(error) <= TOLERANCE
        if good:
            within.append(name)
        counts = bands.setdefault(band(lengths[name]), [0, 0])
        counts[0] += good
        counts[1] += 1
        worst.append((abs(error), error, name))
    worst.sort(reverse=True)

    share = len(within) / len(matched) if matched else 0.0
    found = len(matched) / len(long_nets)
    print(f"{level}: the flow's estimate {parasitics} against {extraction}")
    common.table([[f"{len(long_nets)}", f"{len(in_both)}", f"{split}", f"{len(matched)}", f"{100 * found:.1f}",
                   f"{len(within)}", f"{100 * share:.1f}"]],
                 ["nets over 20 um", "in both", "pins differ", "compared", "found %", "within 15 %", "share %"])
    if split:
        print(f"  {split} {'net' if split == 1 else 'nets'} left out: their pins differ between the estimate and "
              f"the extraction, so the name no longer stands for the same wire (repairs after global routing "
              f"split or rebuilt them)")
    common.table([[name, counts[1], f"{100 * counts[0] / counts[1]:.1f}"] for name, counts in bands.items()],
                 ["length", "nets", "within 15 %"])
    for _, error, name in worst[:5]:
        print(f"    {name}: estimate {estimated[name]:.2f} fF, extracted {extracted[name]:.2f} fF ({100 * error:+.0f}%)")

    failures = []
    if found < MATCHED_SHARE:
        failures.append(f"{level}: only {100 * found:.1f}% of the long nets are in both the estimate and the "
                        f"extraction with the same pins")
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
        failures += compare(inputs, level, arguments.stage)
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
