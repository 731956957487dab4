#!/usr/bin/env python3
# ============================================================================
# reset_paths.py
# Reset pins to the handshake outputs that their synchronizers gate
# ============================================================================

"""The specification (Resets) gates the handshake outputs with the outputs
of the reset synchronizers, which clear asynchronously with the pins, so that
each output is low at the edge that ends the cycle in which its reset pin
falls. A reset pin is driven from a register of its clock, so each path is
bounded by the period less the output's own external delay (Specification,
Port timing).

The check times the falling edge of each pin to each gated output on the
routed top at the slow and fast corners, in both modes, with the constraints
as the sign-off reads them. It judges the paths that the constraints cannot
bound, because their bound would exceed the 909 ps that a maximum delay may
take: presetn in func and both pins in shift. It fails where one of them is
longer than its bound or where the timer finds no path. The paths from rst_n
in func carry their bound in the constraints, where the sign-off times them;
their figures are listed here and not judged."""

import argparse
import sys

import common

NAME = "reset_paths"

RUNS = (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast"))

# Periods and the outputs' external delays in ps, by mode (Specification,
# Port timing; in shift every port has 4.0 ns outside at a 10 ns period).
PERIOD = {"func": {"rst_n": 909, "presetn": 10000}, "shift": {"rst_n": 10000, "presetn": 10000}}
OUTPUT_BUDGET = {"func": {"core": 360, "axi": 480, "apb": 4000}, "shift": {"core": 4000, "axi": 4000, "apb": 4000}}

# Paths that the constraints bound and the sign-off times.
IN_CONSTRAINTS = {("func", "rst_n")}

# The outputs that each synchronizer gates (Specification, Resets). pslverr
# is pready ANDed with the error flag, so it falls with pready.
GATED = {
    "rst_n":   [(f"core{core}_{name}", "core") for core in range(8) for name in ("req_ready", "rsp_valid")]
               + [("axi_arvalid", "axi"), ("axi_rready", "axi")],
    "presetn": [("pready", "apb"), ("pslverr", "apb")],
}


def bound(mode, pin, group):
    return PERIOD[mode][pin] - OUTPUT_BUDGET[mode][group]


def run_sessions(inputs, folder, threads, parallel, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    common.require(common.KIT, "kit restrictions, made by the flow")
    pairs = " ".join(f"{pin}:{output}" for pin, outputs in GATED.items() for output, _ in outputs)
    jobs, reports = [], {}
    for mode, corner in RUNS:
        stem = folder / f"{mode}_{corner}"
        report = stem.with_suffix(".txt")
        report.unlink(missing_ok=True)
        environment = {
            "RESET_CORNER":    corner,
            "RESET_MODE":      mode,
            "RESET_NETLIST":   str(inputs.netlist(common.TOP)),
            "RESET_SPEF":      str(inputs.spef(common.TOP, corner)),
            "RESET_SDC":       str(inputs.sdc(common.TOP)),
            "RESET_BANK_VIEW": str(inputs.bank_view(corner)),
            "RESET_PAIRS":     pairs,
            "RESET_REPORT":    str(report),
        }
        jobs.append((common.sta(common.Path(__file__).with_name("reset_paths_session.tcl"), threads),
                     stem.with_suffix(".log"), environment))
        reports[(mode, corner)] = report
    common.run_tools(jobs, parallel, timeout)
    return {key: read_report(path) for key, path in reports.items()}


def read_report(path):
    figures = {"paths": {}}
    for key, values, line in common.read_facts(path, "reset path figures"):
        where = f"{path}:{line}"
        if key in ("corner", "mode") and len(values) == 1:
            figures[key] = values[0]
        elif key == "clear_arcs" and len(values) == 1:
            figures["clear_arcs"] = values[0]
        elif key == "path" and len(values) == 3:
            delay = None if values[2] == "none" else common.number(values[2], where)
            figures["paths"][(values[0], values[1])] = delay
        else:
            raise common.CheckError(f"{where}: unread line '{key} {' '.join(values)}'")
    for key in ("corner", "mode", "clear_arcs"):
        if key not in figures:
            raise common.CheckError(f"{path} gives no {key}")
    return figures


def check(arguments):
    inputs = common.Inputs(arguments.data, arguments.case, arguments.threads)
    print(f"reset pins to gated outputs of l15, {inputs.describe()}")
    folder = common.BUILD / NAME / inputs.data
    results = run_sessions(inputs, folder, arguments.threads, arguments.jobs, arguments.timeout)

    failures = []
    rows = []
    for (mode, corner), figures in results.items():
        if figures["mode"] != mode or figures["corner"] != corner:
            raise common.CheckError(f"the {mode}/{corner} session reported {figures['mode']}/{figures['corner']}")
        if figures["clear_arcs"] != "1":
            failures.append(f"the constraints leave the timer's clear and preset arcs off at {mode}/{corner}")
        for pin, outputs in GATED.items():
            judged = (mode, pin) not in IN_CONSTRAINTS
            for output, group in outputs:
                if (pin, output) not in figures["paths"]:
                    raise common.CheckError(f"the {mode}/{corner} session gave no line for {pin} to {output}")
                delay = figures["paths"][(pin, output)]
                limit = bound(mode, pin, group)
                verdict = "judged" if judged else "sign-off"
                if delay is None:
                    rows.append([f"{mode}/{corner}", pin, output, "none", limit, "-", verdict])
                    if judged:
                        failures.append(f"no timed path from {pin} to {output} at {mode}/{corner}")
                    continue
                rows.append([f"{mode}/{corner}", pin, output, f"{delay:.1f}", limit, f"{limit - delay:.1f}", verdict])
                if judged and delay > limit:
                    failures.append(f"{pin} to {output} takes {delay:.1f} ps against {limit} ps at {mode}/{corner}")
    common.table(rows, ["mode/corner", "pin", "output", "delay ps", "bound ps", "margin ps", "by"])
    print(f"sessions in {folder}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Reset pins to the outputs that their synchronizers gate.")
    parser.add_argument("--data", default="final", choices=("final",))
    parser.add_argument("--case", action="append", help="folder of small inputs, searched in order")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    return common.run(NAME, lambda: check(parser.parse_args()))


if __name__ == "__main__":
    sys.exit(main())
