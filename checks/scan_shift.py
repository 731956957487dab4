#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chains traced and shifted in simulation
# ============================================================================

import argparse
import os
import random
import re
import shlex
import sys
from pathlib import Path

import common

NAME = "scan_shift"

PATTERN_BITS = 64
MODEL_FILES  = re.compile(r"^asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_RVT_TT_\d+\.v$|^empty\.v$")
SCAN_FLOP    = re.compile(r"^SDF[HL]x")
BUFFER       = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER     = re.compile(r"^(INVx|CKINV)")
CLOCK_GATE   = re.compile(r"^ICGx")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def model_folder():
    if "FLOW_HOME" not in os.environ:
        raise common.CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    files = sorted(path for path in folder.glob("*.v") if MODEL_FILES.match(path.name))
    if len(files) < 6:
        raise common.CheckError(f"missing input {folder} (the kit's cell models)")
    return files


def write_models(flavours, folder):
    """Run-time copies of the kit's RVT models, renamed for each flavour used.

    Flop and latch outputs get 10 ps, because with zero-delay cells a register
    behind more clock buffers would take its neighbour's new value in the same
    edge.
    """
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    directions = {}
    for source in model_folder():
        text = source.read_text(errors="replace")
        if "_SEQ_" in source.name:
            text = re.sub(r"^(\s*)buf\s*\((QN?|Q)\s*,", r"\1buf #0.01 (\2,", text, flags=re.MULTILINE)
        for flavour in sorted(flavours):
            copy = folder / f"{source.stem}_{flavour}.v"
            copy.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            written.append(copy)
    for path in written:
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule",
                                 path.read_text(errors="replace"), re.MULTILINE | re.DOTALL):
            ports = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]+);", match.group(3), re.MULTILINE):
                for name in declaration.group(2).split(","):
                    ports[name.strip()] = declaration.group(1)
            directions[match.group(1)] = ports
    return written, directions


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        return self.directions.get(master, {}).get(pin)

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.pin_direction(instance.master, pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if not bit.startswith("'"):
                        drivers[bit] = ("cell", instance, pin, index)
        self.drivers[name] = drivers
        return drivers

    def trace(self, module_name, bit, prefix=""):
        """Flops, inversions and the end of the scan path behind a net bit."""
        drivers = self.driver_map(module_name)
        flops = []
        inversions = 0
        seen = set()
        while True:
            if bit in seen:
                return flops, inversions, ("broken", f"a loop at {prefix}{bit}")
            seen.add(bit)
            if bit.startswith("'"):
                return flops, inversions, ("broken", f"a constant {bit[1:]} after {len(flops)} flops")
            driver = drivers.get(bit)
            if driver is None:
                return flops, inversions, ("broken", f"{prefix}{bit}, which has no driver")
            if driver[0] == "port":
                return flops, inversions, ("port", bit)
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin, index = driver
            master = instance.master
            if master in self.modules:
                module = self.modules[master]
                inner_flops, inner_inversions, end = self.trace(master, module.bits(pin)[index],
                                                                f"{prefix}{instance.name}/")
                flops += inner_flops
                inversions += inner_inversions
                if end[0] != "port":
                    return flops, inversions, end
                port, port_index = split_bit(end[1], module)
                bit = instance.pins[port][port_index]
            elif SCAN_FLOP.match(master) and "SI" in instance.pins:
                flops.append(prefix + instance.name)
                inversions += pin == "QN"
                bit = instance.pins["SI"][0] if instance.pins["SI"] else "'z"
            elif BUFFER.match(master) and "A" in instance.pins:
                bit = instance.pins["A"][0]
            elif INVERTER.match(master) and "A" in instance.pins:
                inversions += 1
                bit = instance.pins["A"][0]
            else:
                return flops, inversions, ("broken", f"{master} {prefix}{instance.name}/{pin} after {len(flops)} flops")

    def clock_port(self, module_name, bit, prefix=""):
        """The input port that clocks a pin, through buffers, inverters and clock gates."""
        drivers = self.driver_map(module_name)
        for _ in range(256):
            driver = drivers.get(bit)
            if driver is None or bit.startswith("'"):
                return None
            if driver[0] == "port":
                return bit
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin, index = driver
            if instance.master in self.modules:
                module = self.modules[instance.master]
                inner = self.clock_port(instance.master, module.bits(pin)[index])
                if inner is None:
                    return None
                port, port_index = split_bit(inner, module)
                bit = instance.pins[port][port_index]
            elif CLOCK_GATE.match(instance.master):
                bit = instance.pins["CLK"][0]
            elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
                bit = instance.pins["A"][0]
            else:
                return None
        return None

    def scan_flops(self, module_name, prefix=""):
        found = []
        for instance in self.modules[module_name].instances:
            if instance.master in self.modules:
                found += self.scan_flops(instance.master, f"{prefix}{instance.name}/")
            elif SCAN_FLOP.match(instance.master):
                found.append(prefix + instance.name)
        return found

    def flop_clock(self, module_name, path):
        """Clock port of a flop named by its path from module_name."""
        *outer, leaf = path.split("/")
        if not outer:
            instance = next(item for item in self.modules[module_name].instances if item.name == leaf)
            return self.clock_port(module_name, instance.pins["CLK"][0])
        holder = next(item for item in self.modules[module_name].instances if item.name == outer[0])
        inner = self.flop_clock(holder.master, "/".join(outer[1:] + [leaf]))
        if inner is None:
            return None
        module = self.modules[holder.master]
        port, index = split_bit(inner, module)
        return self.clock_port(module_name, holder.pins[port][index])


def split_bit(bit, module):
    """Port name and index into its connection list for a port bit."""
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    if match and match.group(1) in module.ranges:
        return match.group(1), module.bits(match.group(1)).index(bit)
    return bit, 0


def design_modules(inputs, level):
    modules = {}
    notes = []
    bank_path = inputs.netlist(common.BANK)
    bank = common.read_netlist(bank_path)
    common.top_module(bank, common.BANK, bank_path)
    if level == common.TOP:
        top_path = inputs.netlist(common.TOP)
        top = common.read_netlist(top_path)
        common.top_module(top, common.TOP, top_path)
        for name in bank:
            if name in top:
                notes.append(f"module {name} of {top_path} is replaced by the one of {bank_path}")
        modules.update(top)
    modules.update(bank)
    return modules, notes


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def stubs(modules, directions):
    """Empty modules, with inputs only, for masters without a model, such as the SRAMs."""
    widths = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.master in modules or instance.master in directions:
                continue
            pins = widths.setdefault(instance.master, {})
            for pin, bits in instance.pins.items():
                pins[pin] = max(pins.get(pin, 1), len(bits))
    lines = []
    for master, pins in sorted(widths.items()):
        lines.append(f"module {master} ({', '.join(pins)});")
        for pin, width in pins.items():
            lines.append(f"  input [{width - 1}:0] {pin};" if width > 1 else f"  input {pin};")
        lines.append("endmodule")
    return "\n".join(lines) + "\n", sorted(widths)


def bench(module, clocks, patterns, cycles):
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = len(module.bits(port))
        if direction == "output":
            if port == "scan_out":
                connections.append(f"    .{port}(scan_out)")
            continue
        if port in clocks:
            value = "clock"
        elif port == "scan_in":
            value = "scan_in"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = f"{width}'b0"
        connections.append(f"    .{port}({value})")
    scan_width = len(module.bits("scan_in"))
    out_width = len(module.bits("scan_out"))
    lines = [
        "`timescale 1ns/1ps",
        "module scan_bench;",
        "  reg clock = 1'b0;",
        f"  reg [{scan_width - 1}:0] scan_in = {scan_width}'b0;",
        f"  wire [{out_width - 1}:0] scan_out;",
        "  integer cycle;",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
    ]
    for index, pattern in sorted(patterns.items()):
        lines.append(f"  reg [{PATTERN_BITS - 1}:0] pattern_{index} = {PATTERN_BITS}'b{pattern[::-1]};")
    lines += [
        "",
        "  initial begin",
        "    #20;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
    ]
    for index in sorted(patterns):
        lines.append(f"      scan_in[{index}] = cycle < {PATTERN_BITS} ? pattern_{index}[cycle] : 1'b0;")
    lines += [
        "      #5 clock = 1'b1;",
        "      #4 $display(\"shift %0d %b\", cycle, scan_out);",
        "      #1 clock = 1'b0;",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def read_shifts(log, width, cycles):
    observed = {}
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"^shift (\d+) ([01xXzZ]+)$", line.strip())
        if match:
            bits = match.group(2).lower()
            if len(bits) != width:
                raise common.CheckError(f"{log}: cycle {match.group(1)} shows {len(bits)} bits, not {width}")
            observed[int(match.group(1))] = bits
    if len(observed) != cycles:
        raise common.CheckError(f"{log} shows {len(observed)} of {cycles} shift cycles")
    return observed


# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

def run_level(inputs, level, simulator, timeout):
    folder = common.BUILD / NAME / inputs.data / level
    folder.mkdir(parents=True, exist_ok=True)
    modules, notes = design_modules(inputs, level)
    for note in notes:
        print(f"  note: {note}")
    flavours = {common.flavour(instance.master) for module in modules.values() for instance in module.instances} - {None}
    models, directions = write_models(flavours or {"R"}, common.BUILD / NAME / "models")
    design = Design(modules, directions)
    top = modules[level]
    if "scan_in" not in top.directions or "scan_out" not in top.directions or "scan_en" not in top.directions:
        raise common.CheckError(f"{level} has no scan_in, scan_out or scan_en port")

    # Chains, traced back from each scan output
    failures = []
    chains = {}
    for bit in top.bits("scan_out"):
        index = int(re.match(r"scan_out\[(\d+)\]", bit).group(1)) if "[" in bit else 0
        flops, inversions, end = design.trace(level, bit)
        chains[index] = {"bit": bit, "flops": flops, "parity": inversions % 2, "end": end}
        if end[0] != "port":
            failures.append(f"{level} {bit} is cut at {end[1]}")
        elif end[1] != f"scan_in[{index}]":
            failures.append(f"{level} {bit} is fed from {end[1]}")
        elif not flops:
            failures.append(f"{level} {bit} holds no flop")

    on_chains = {flop for chain in chains.values() for flop in chain["flops"]}
    every = design.scan_flops(level)
    off = [flop for flop in every if flop not in on_chains]
    if off:
        failures.append(f"{level}: {len(off)} of {len(every)} scan flops are on no chain, such as {off[0]}")

    clocks = set()
    for chain in chains.values():
        chain["clock"] = "none"
        for flop in chain["flops"][:1] + chain["flops"][-1:]:
            port = design.flop_clock(level, flop)
            if port:
                clocks.add(port)
                chain["clock"] = port
    if not clocks:
        raise common.CheckError(f"{level}: no clock port reaches the chains")

    # Bench and simulation
    patterns = {}
    for index in chains:
        generator = random.Random(f"{level}:{index}")
        pattern = "".join(generator.choice("01") for _ in range(PATTERN_BITS - 2)) + "01"
        patterns[index] = pattern
    longest = max(len(chain["flops"]) for chain in chains.values())
    cycles = longest + PATTERN_BITS + 1
    stub_text, stubbed = stubs(modules, directions)
    (folder / "stubs.v").write_text(stub_text)
    (folder / "design.v").write_text("\n\n".join(module.text for module in modules.values()) + "\n")
    (folder / "bench.sv").write_text(bench(top, clocks, patterns, cycles))
    files = [folder / "bench.sv", folder / "design.v", folder / "stubs.v"] + models
    (folder / "files.f").write_text("\n".join(str(path) for path in files) + "\n")
    log = folder / "simulation.log"
    common.run_tool(shlex.split(simulator) + [str(folder / "files.f")], log, timeout)
    observed = read_shifts(log, len(top.bits("scan_out")), cycles)

    out_bits = top.bits("scan_out")
    rows = []
    for index, chain in sorted(chains.items()):
        position = out_bits.index(chain["bit"])
        length = len(chain["flops"])
        wrong = None
        for offset, bit in enumerate(patterns[index]):
            cycle = length - 1 + offset
            expected = str(int(bit) ^ chain["parity"])
            seen = observed.get(cycle, "x" * len(out_bits))[position] if cycle >= 0 else "x"
            if seen != expected:
                wrong = (cycle, expected, seen)
                break
        shifted = "yes" if wrong is None else f"no, cycle {wrong[0]} shows {wrong[2]} for {wrong[1]}"
        end = chain["end"][1] if chain["end"][0] == "port" else "cut"
        rows.append([chain["bit"], end, chain["clock"], length, "inverted" if chain["parity"] else "true", shifted])
        if wrong is not None:
            failures.append(f"{level} {chain['bit']} does not return the pattern after {length} cycles "
                            f"(cycle {wrong[0]} shows {wrong[2]}, expected {wrong[1]})")
    print(f"{level}: {len(chains)} chains, {len(every)} scan flops, clocks {', '.join(sorted(clocks))}, "
          f"models stubbed for {', '.join(stubbed) or 'none'}")
    common.table(rows, ["output", "input", "clock", "flops", "polarity", "pattern returned"])
    return failures


def check(arguments):
    inputs = common.Inputs(arguments.data, arguments.case)
    print(f"scan shift with scan_en and test_mode at 1, {PATTERN_BITS} bits a chain, {inputs.describe()}")
    print("chains are traced from each scan output back through flops, buffers, inverters and the bank copies")
    failures = []
    errors = []
    for level in arguments.level or common.LEVELS:
        try:
            failures += run_level(inputs, level, arguments.simulator, arguments.timeout)
        except common.CheckError as error:
            errors.append(str(error))
    if errors:
        raise common.CheckError("; ".join(errors + failures))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan chains traced and shifted in simulation.")
    parser.add_argument("--data", default="final", choices=("final", "placed"))
    parser.add_argument("--case", action="append", help="folder of small inputs, searched in order")
    parser.add_argument("--level", action="append", choices=common.LEVELS, help="one level only; both by default")
    parser.add_argument("--simulator", required=True, help="simulator command; the file list is appended")
    parser.add_argument("--timeout", type=int, default=900)
    return common.run(NAME, lambda: check(parser.parse_args()))


if __name__ == "__main__":
    sys.exit(main())
