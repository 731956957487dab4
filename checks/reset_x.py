#!/usr/bin/env python3
# ============================================================================
# reset_x.py
# Control outputs known after reset, in simulation
# ============================================================================

import argparse
import re
import shlex
import sys
from pathlib import Path

import common
import scan_shift

NAME = "reset_x"

BENCH  = Path(__file__).parent / "reset_x_bench.sv"
MACROS = Path("model/macro")

CORES          = 8
CORE_OUTPUTS   = [f"core{core}_{field}" for core in range(CORES) for field in ("req_ready", "rsp_valid", "rsp_err")]
CONTROL        = CORE_OUTPUTS + ["axi_arvalid", "axi_rready", "pready", "pslverr"]
HANDSHAKE      = [name for name in CORE_OUTPUTS if not name.endswith("_err")] + ["axi_arvalid", "axi_rready"]
LOW_IN_RESET   = {"rst_n": HANDSHAKE, "presetn": ["pready"]}
APB_OUTPUTS    = ("pready", "pslverr")

# Interface specification, Resets: minimum low times, and ready within 8 clk
# edges after rst_n rises. Outputs are checked from edge 10 after release.
RST_CYCLES_MIN = 16
PRESET_PS_MIN  = 4 * 10000
SETTLE_EDGES   = 10

SAMPLE = re.compile(r"^sample (\d+) (\d+) ([01xz]) ([01xz]) ([01xzXZ]+)$")
EVENT  = re.compile(r"^event (rst_n|presetn) ([01]) (\d+) (\d+)$")
START  = re.compile(r"^start (\d+) ([01xzXZ]+)$")
DATA   = re.compile(r"^data (\S+) (\d+) (\d+)$")
DONE   = re.compile(r"^done (\d+) (\d+)$")


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

def macro_models(modules, directions):
    """Behavioural SRAM models for every master that is neither a cell nor a level."""
    available = {}
    for path in sorted(MACROS.glob("*.sv")):
        for match in re.finditer(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.MULTILINE):
            available[match.group(1)] = path
    masters = {instance.master for module in modules.values() for instance in module.instances}
    missing = sorted(master for master in masters
                     if master not in modules and master not in directions and master not in available)
    if missing:
        raise common.CheckError(f"no simulation model for {', '.join(missing)} (cells of the kit or {MACROS})")
    used = sorted({available[master] for master in masters if master in available})
    return used, sorted(master for master in masters if master in available)


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------

class Sample:
    def __init__(self, match):
        self.cycle = int(match.group(1))
        self.time = int(match.group(2))
        self.levels = {"rst_n": match.group(3), "presetn": match.group(4)}
        self.values = dict(zip(CONTROL, match.group(5).lower()))
        self.width = len(match.group(5))


class Run:
    """What the bench printed: columns, samples, reset edges and data counts."""

    def __init__(self, log):
        self.columns = None
        self.start = None
        self.samples = []
        self.events = {}
        self.data = []
        self.done = None
        for line in log.read_text(errors="replace").splitlines():
            line = line.strip()
            if line.startswith("columns "):
                self.columns = line.split()[1:]
            elif match := START.match(line):
                self.start = dict(zip(CONTROL, match.group(2).lower()))
            elif match := SAMPLE.match(line):
                self.samples.append(Sample(match))
            elif match := EVENT.match(line):
                self.events[(match.group(1), match.group(2))] = (int(match.group(3)), int(match.group(4)))
            elif match := DATA.match(line):
                self.data.append((match.group(1), int(match.group(2)), int(match.group(3))))
            elif match := DONE.match(line):
                self.done = (int(match.group(1)), int(match.group(2)))

        if self.columns != CONTROL:
            raise common.CheckError(f"{log}: the bench's columns are {self.columns}, not the control outputs")
        if self.done is None:
            raise common.CheckError(f"{log}: the bench did not finish")
        if self.start is None or not self.samples:
            raise common.CheckError(f"{log} holds no samples")
        for name in LOW_IN_RESET:
            for level, what in (("0", "assertion"), ("1", "release")):
                if (name, level) not in self.events:
                    raise common.CheckError(f"{log}: no {name} {what}")
        cycles = [sample.cycle for sample in self.samples]
        if cycles != list(range(cycles[0], cycles[0] + len(cycles))) or cycles[-1] != self.done[0]:
            raise common.CheckError(f"{log}: samples of cycles {cycles[0]} to {cycles[-1]} have gaps "
                                    f"or stop before the bench's end at cycle {self.done[0]}")
        for sample in self.samples:
            if sample.width != len(CONTROL):
                raise common.CheckError(f"{log}: cycle {sample.cycle} shows {sample.width} bits, not {len(CONTROL)}")

    def time(self, name, level):
        return self.events[(name, level)][0]

    def cycle(self, name, level):
        return self.events[(name, level)][1]


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def judge(run):
    failures = []

    # Reset lengths against the specification
    rst_edges = run.cycle("rst_n", "1") - run.cycle("rst_n", "0")
    preset_ps = run.time("presetn", "1") - run.time("presetn", "0")
    if rst_edges < RST_CYCLES_MIN:
        failures.append(f"rst_n was low for {rst_edges} clk edges, fewer than {RST_CYCLES_MIN}")
    if preset_ps < PRESET_PS_MIN:
        failures.append(f"presetn was low for {preset_ps} ps, less than {PRESET_PS_MIN}")
    if all(value in "01" for value in run.start.values()):
        failures.append("every control output was known before reset, so the run did not start unknown")

    # Handshakes low in reset, then every control output known
    low_fault = {}
    unknown = {}
    for sample in run.samples:
        for name, outputs in LOW_IN_RESET.items():
            if sample.levels[name] != "0":
                continue
            for output in outputs:
                if sample.values[output] != "0":
                    low_fault.setdefault(output, (sample.cycle, sample.values[output], name))
        for output, value in sample.values.items():
            reset = "presetn" if output in APB_OUTPUTS else "rst_n"
            edges = sample.cycle - run.cycle(reset, "1")
            if edges >= SETTLE_EDGES and value not in "01":
                unknown.setdefault(output, (sample.cycle, value, edges, reset))
    checked = [sample for sample in run.samples if sample.cycle - run.cycle("rst_n", "1") >= SETTLE_EDGES]
    apb_checked = [sample for sample in run.samples if sample.cycle - run.cycle("presetn", "1") >= SETTLE_EDGES]
    if len(checked) < SETTLE_EDGES or len(apb_checked) < SETTLE_EDGES:
        failures.append(f"the run checked {len(checked)} and {len(apb_checked)} cycles after the releases, "
                        f"fewer than {SETTLE_EDGES}")

    rows = []
    for output in CONTROL:
        held = next((name for name, outputs in LOW_IN_RESET.items() if output in outputs), None)
        if held is None:
            in_reset = "-"
        elif output in low_fault:
            in_reset = f"{low_fault[output][1]} at cycle {low_fault[output][0]}"
        else:
            in_reset = f"low ({held})"
        after = "known" if output not in unknown else f"{unknown[output][1]} at cycle {unknown[output][0]}"
        rows.append([output, run.start[output], in_reset, after, run.samples[-1].values[output]])
    common.table(rows, ["output", "start", "in reset", "after release", "last"])

    for output, (cycle, value, name) in low_fault.items():
        failures.append(f"{output} is {value}, not low, at cycle {cycle} while {name} is low")
    for output, (cycle, value, edges, reset) in unknown.items():
        failures.append(f"{output} is unknown ({value}) at cycle {cycle}, clk edge {edges} after {reset} rises")
    return failures


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def check(arguments):
    inputs = common.Inputs(arguments.data, arguments.case)
    bench = common.require(BENCH, "reset bench")
    print(f"reset from an unknown state, test_mode and scan_en at 0, all other inputs at 0, {inputs.describe()}")

    folder = common.BUILD / NAME / inputs.data
    folder.mkdir(parents=True, exist_ok=True)
    modules, notes = scan_shift.design_modules(inputs, common.TOP)
    for note in notes:
        print(f"  note: {note}")
    top = modules[common.TOP]
    missing = [name for name in CONTROL if top.directions.get(name) != "output"]
    if missing:
        raise common.CheckError(f"{common.TOP} has no output {', '.join(missing)}")
    copies = [instance.name for instance in top.instances if instance.master == common.BANK]
    if len(copies) != common.BANK_COPIES:
        raise common.CheckError(f"{common.TOP} holds {len(copies)} copies of {common.BANK}, "
                                f"not {common.BANK_COPIES}")

    # Netlists, models and file list
    flavours = {common.flavour(instance.master) for module in modules.values() for instance in module.instances}
    models, directions = scan_shift.write_models((flavours - {None}) or {"R"}, common.BUILD / NAME / "models")
    macros, macro_names = macro_models(modules, directions)
    (folder / "design.v").write_text("\n\n".join(module.text for module in modules.values()) + "\n")
    files = [bench, folder / "design.v"] + macros + models
    (folder / "files.f").write_text("\n".join(str(path) for path in files) + "\n")
    print(f"{common.TOP} with {', '.join(copies)} as {common.BANK}, "
          f"SRAMs {', '.join(macro_names) or 'none'} from {MACROS}")

    log = folder / "simulation.log"
    common.run_tool(shlex.split(arguments.simulator) + [str(folder / "files.f")], log, arguments.timeout)
    run = Run(log)

    print(f"rst_n low from {run.time('rst_n', '0')} to {run.time('rst_n', '1')} ps "
          f"({run.cycle('rst_n', '1') - run.cycle('rst_n', '0')} clk edges), presetn low from "
          f"{run.time('presetn', '0')} to {run.time('presetn', '1')} ps, {run.done[0]} clk cycles in all")
    print(f"handshake outputs are checked low while their reset is low; every control output is checked "
          f"known from clk edge {SETTLE_EDGES} after its reset's release (presetn for pready and pslverr)")
    failures = judge(run)
    print("data outputs may stay unknown and are not checked; unknown bits at the end:")
    common.table([[name, f"{count} of {width}"] for name, count, width in run.data])
    return failures


def main():
    parser = argparse.ArgumentParser(description="Control outputs known after reset, in simulation.")
    parser.add_argument("--data", default="final", choices=("final", "placed"))
    parser.add_argument("--case", action="append", help="folder of small inputs, searched in order")
    parser.add_argument("--simulator", required=True, help="simulator command; the file list is appended")
    parser.add_argument("--timeout", type=int, default=600)
    return common.run(NAME, lambda: check(parser.parse_args()))


if __name__ == "__main__":
    sys.exit(main())
