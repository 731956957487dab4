#!/usr/bin/env python3
# ============================================================================
# flat_timing.py
# Setup and hold of the top with its banks
# ============================================================================

import argparse
import sys

import common
import flat

NAME = "flat_timing"

# Setup is judged at the slow corner and hold at the fast one, in both
# modes. In shift the scan enable must also reach every test enable.
RUNS = (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast"))


def check(arguments):
    inputs = common.Inputs(arguments.data, arguments.case, arguments.threads)
    print(f"flat timing of l15 with {common.BANK_COPIES} copies of l15_bank, {inputs.describe()}")
    folder = common.BUILD / NAME / inputs.data
    results = flat.run_sessions(inputs, RUNS, folder, arguments.threads, arguments.jobs, arguments.timeout)

    rows = []
    failures = []
    for (mode, corner), figures in results.items():
        setup, hold = figures["setup"], figures["hold"]
        rows.append([f"{mode}/{corner}", f"{setup[0]:.1f}", f"{setup[1]:.1f}", setup[2],
                     f"{hold[0]:.1f}", f"{hold[1]:.1f}", hold[2]])
        count, names = figures["unannotated"]
        if count:
            failures.append(f"{count} loaded nets without parasitics at {mode}/{corner} ({' '.join(names)})")
    common.table(rows, ["mode/corner", "setup WNS ps", "TNS ps", "paths", "hold WNS ps", "TNS ps", "paths"])

    for mode in ("func", "shift"):
        setup = results[(mode, "slow")]["setup"]
        hold = results[(mode, "fast")]["hold"]
        if setup[0] < 0:
            failures.append(f"setup WNS {setup[0]:.1f} ps, TNS {setup[1]:.1f} ps over {setup[2]} endpoints at {mode}/slow")
        if hold[0] < 0:
            failures.append(f"hold WNS {hold[0]:.1f} ps, TNS {hold[1]:.1f} ps over {hold[2]} endpoints at {mode}/fast")

    rows = []
    for corner in ("slow", "fast"):
        enable = results[("shift", corner)].get("scan_enable")
        if enable is None:
            raise common.CheckError(f"the shift/{corner} session reported no scan enable figures")
        rows.append([f"shift/{corner}", enable["pins"], enable["reached"], f"{enable['setup']:.1f}", f"{enable['hold']:.1f}"])
        if enable["reached"] < enable["pins"]:
            failures.append(f"scan_en reaches {enable['reached']} of {enable['pins']} test enables at shift/{corner}")
    common.table(rows, ["scan_en", "test enables", "reached", "setup WNS ps", "hold WNS ps"])
    slow, fast = results[("shift", "slow")]["scan_enable"], results[("shift", "fast")]["scan_enable"]
    if slow["setup"] < 0:
        failures.append(f"scan_en setup WNS {slow['setup']:.1f} ps at shift/slow")
    if fast["hold"] < 0:
        failures.append(f"scan_en hold WNS {fast['hold']:.1f} ps at shift/fast")
    if any(figures["clocking"] == "ideal" for figures in results.values()):
        print("note: the clocks are ideal, because the placed levels have no tree yet")
    print(f"worst paths in {folder}/*.paths.rpt")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold across the hierarchy.")
    parser.add_argument("--data", default="final", choices=("final", "placed"))
    parser.add_argument("--case", action="append", help="folder of small inputs, searched in order")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    return common.run(NAME, lambda: check(parser.parse_args()))


if __name__ == "__main__":
    sys.exit(main())
