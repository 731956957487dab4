# ============================================================================
# common.py
# Inputs, tool runs and verdicts of the own checks
# ============================================================================

import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tomllib
import traceback
from pathlib import Path

LEVELS      = ("l15_bank", "l15")
BANK        = "l15_bank"
TOP         = "l15"
BANK_COPIES = 4
BUILD       = Path("build/checks")
KIT         = Path("build/kit/kit.tcl")
PLACED      = "3_4_place_detail"

# Stage databases that the flow saves as build/LEVEL/STAGE.def. The global
# route stage must also write its guides, as STAGE.guide.
PRE_ROUTE    = ("3_4_place_detail", "4_1_clock_tree", "5_1_global_route")
GLOBAL_ROUTE = "5_1_global_route"

# The sign-off names its corners after the kit's Liberty files, in either
# set of ASAP7 names.
CORNER_NAMES = {
    "slow":    ("SS", "WC"),
    "typical": ("TT", "TC"),
    "fast":    ("FF", "BC"),
}


class CheckError(Exception):
    """A check that cannot run, which is a failure."""


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def run(name, body):
    try:
        failures = body()
    except CheckError as error:
        print(f"FAIL {name}: {error}")
        return 1
    except Exception as error:
        traceback.print_exc(file=sys.stdout)
        print(f"FAIL {name}: crashed ({type(error).__name__}: {error})")
        return 1
    if failures:
        for failure in failures:
            print(f"  - {failure}")
        more = f" (and {len(failures) - 2} more)" if len(failures) > 2 else ""
        print(f"FAIL {name}: " + "; ".join(failures[:2]) + more)
        return 1
    print(f"PASS {name}")
    return 0


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing input {path} ({what})")
    if path.stat().st_size == 0:
        raise CheckError(f"empty input {path} ({what})")
    return path


def table(rows, header=None):
    rows = [[str(cell) for cell in row] for row in ([header] if header else []) + rows]
    if not rows:
        return
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


# ----------------------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------------------

def openroad(script, threads):
    return ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]


def sta(script, threads):
    return ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]


def run_tool(command, log, timeout, environment=None):
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    settings = dict(os.environ)
    settings.update(environment or {})
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    env=settings, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode} ({last_error(log)}), see {log}")


def run_tools(jobs, parallel, timeout):
    """Runs (command, log, environment) jobs side by side and reports the first error."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, parallel)) as pool:
        futures = [pool.submit(run_tool, command, log, timeout, environment)
                   for command, log, environment in jobs]
        errors = []
        for future in futures:
            try:
                future.result()
            except CheckError as error:
                errors.append(str(error))
    if errors:
        raise CheckError(errors[0] + (f" (and {len(errors) - 1} more)" if len(errors) > 1 else ""))


def last_error(log):
    lines = Path(log).read_text(errors="replace").splitlines()
    for line in reversed(lines):
        if re.search(r"error|exception|abort|segmentation", line, re.IGNORECASE):
            return line.strip()[:200]
    return lines[-1].strip()[:200] if lines else "no output"


def read_facts(path, what):
    """Reads the 'key value ...' lines that a session wrote."""
    path = require(path, what)
    facts = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        facts.append((fields[0], fields[1:], number))
    if not facts:
        raise CheckError(f"{path} holds no figures")
    return facts


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

class Inputs:
    """Where each level's netlist, parasitics, layout and reports are.

    final:  the sign-off's output and the layout that its configuration names
    placed: the placed databases, with parasitics estimated from placement
    case:   folders of small inputs, searched in order: LEVEL.v, LEVEL.spef
            (or LEVEL.CORNER.spef), LEVEL.def, LEVEL.sdc and LEVEL.report.json
    """

    def __init__(self, data, cases=None, threads=4):
        if cases:
            data = "case"
        if data not in ("final", "placed", "case"):
            raise CheckError(f"no data set '{data}'")
        self.data = data
        self.cases = [Path(case) for case in cases or []]
        self.threads = threads

    def describe(self):
        return {"final": "sign-off output (build/signoff)",
                "placed": f"placed databases ({PLACED}) with estimated parasitics",
                "case": "case " + " over ".join(str(case) for case in self.cases)}[self.data]

    def case_file(self, *names):
        for name in names:
            for folder in self.cases:
                if (folder / name).is_file():
                    return folder / name
        return None

    def signoff_folder(self, level):
        return Path("build/signoff") / level

    def netlist(self, level):
        if self.data == "final":
            return require(self.signoff_folder(level) / "layout/final.v", f"{level} final netlist")
        if self.data == "placed":
            return self.export_placed(level)[0]
        return require(self.case_file(f"{level}.v") or self.cases[0] / f"{level}.v", f"{level} netlist")

    def spef(self, level, corner):
        if self.data == "final":
            folder = self.signoff_folder(level) / "parasitics"
            for name in CORNER_NAMES[corner]:
                if (folder / f"{name}.spef").is_file():
                    return require(folder / f"{name}.spef", f"{level} {corner} parasitics")
            tried = ", ".join(str(folder / f"{name}.spef") for name in CORNER_NAMES[corner])
            raise CheckError(f"missing input {tried} ({level} {corner} parasitics)")
        if self.data == "placed":
            return self.export_placed(level)[1]
        found = self.case_file(f"{level}.{corner}.spef", f"{level}.spef")
        return require(found or self.cases[0] / f"{level}.spef", f"{level} {corner} parasitics")

    def sdc(self, level):
        if self.data == "case" and self.case_file(f"{level}.sdc"):
            return self.case_file(f"{level}.sdc")
        return require(Path("constraints") / f"{level}.sdc", f"{level} constraints")

    def layout(self, level):
        if self.data == "placed":
            return require(Path("build") / level / f"{PLACED}.def", f"{level} placed layout")
        if self.data == "case":
            return require(self.case_file(f"{level}.def") or self.cases[0] / f"{level}.def", f"{level} layout")
        configuration = Path("signoff") / f"{level}.toml"
        require(configuration, f"{level} sign-off configuration")
        try:
            files = tomllib.loads(configuration.read_text()).get("files", {})
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"{configuration}: {error}")
        if "def" not in files:
            raise CheckError(f"{configuration} names no routed DEF under [files] def")
        return require(files["def"], f"{level} routed layout")

    def stage(self, level, stage):
        if self.data == "case":
            found = self.case_file(f"{level}.{stage}.def")
            return require(found or self.cases[0] / f"{level}.{stage}.def", f"{level} {stage} layout")
        return require(Path("build") / level / f"{stage}.def", f"{level} {stage} layout")

    def global_route(self, level, stage=GLOBAL_ROUTE):
        layout = self.stage(level, stage)
        guides = layout.with_suffix(".guide")
        return layout, require(guides, f"{level} global route guides")

    def stage_estimate(self, level, stage):
        """The netlist of a stage and the parasitics that the flow estimated
        for it, the slow corner's where it wrote one for each."""
        if self.data == "case":
            folder = None
            for candidate in self.cases:
                if (candidate / f"{level}.{stage}.spef").is_file():
                    folder = candidate
                    break
            if folder is None:
                return None
            return folder / f"{level}.{stage}.v", folder / f"{level}.{stage}.spef"
        folder = Path("build") / level
        for name in (f"{stage}.spef", f"{stage}_slow.spef"):
            if (folder / name).is_file():
                return require(folder / f"{stage}.v", f"{level} {stage} netlist"), folder / name
        raise CheckError(f"missing input {folder / (stage + '.spef')} ({level} {stage} estimate by the flow)")

    def stage_lengths(self, level, stage):
        if self.data == "case":
            found = self.case_file(f"{level}.{stage}.lengths")
            return require(found or self.cases[0] / f"{level}.{stage}.lengths", f"{level} {stage} wire lengths")
        return require(Path("build") / level / f"{stage}.lengths", f"{level} {stage} wire lengths")

    def bank_abstract(self):
        found = self.case_file(f"{BANK}.lef") if self.data == "case" else None
        return require(found or Path("build/l15_bank/views/l15_bank.lef"), "bank abstract")

    def bank_view(self, corner):
        found = self.case_file(f"{BANK}_{corner}.lib") if self.data == "case" else None
        return require(found or Path(f"build/l15_bank/views/l15_bank_{corner}.lib"), f"bank {corner} timing view")

    def report(self, level):
        if self.data == "placed":
            raise CheckError("the placed databases have no sign-off report")
        if self.data == "case":
            found = self.case_file(f"{level}.report.json")
            return require(found or self.cases[0] / f"{level}.report.json", f"{level} sign-off report")
        return require(self.signoff_folder(level) / "report.json", f"{level} sign-off report")

    def export_placed(self, level):
        layout = require(Path("build") / level / f"{PLACED}.def", f"{level} placed layout")
        require(KIT, "kit restrictions, made by the flow")
        folder = BUILD / "placed" / level
        netlist = folder / f"{PLACED}.v"
        parasitics = folder / f"{PLACED}.spef"
        fresh = all(path.is_file() and path.stat().st_mtime >= layout.stat().st_mtime
                    for path in (netlist, parasitics))
        if not fresh:
            environment = {"EXPORT_LEVEL": level, "EXPORT_DEF": str(layout),
                           "EXPORT_NETLIST": str(netlist), "EXPORT_SPEF": str(parasitics)}
            run_tool(openroad(Path(__file__).parent / "export_placed.tcl", self.threads),
                     folder / "export.log", 600, environment)
        return require(netlist, f"{level} placed netlist"), require(parasitics, f"{level} estimated parasitics")


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

SPEF_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


def spef_name(text):
    return text.replace("\\", "")


def read_spef_totals(path):
    """Total capacitance of every net in fF, by the D_NET headers."""
    names = {}
    totals = {}
    scale = None
    in_map = False
    with open(require(path, "parasitics"), errors="replace") as stream:
        for number_, line in enumerate(stream, 1):
            if not line.startswith("*"):
                continue
            fields = line.split()
            keyword = fields[0]
            if keyword == "*C_UNIT":
                if len(fields) != 3 or fields[2].upper() not in SPEF_UNITS:
                    raise CheckError(f"{path}:{number_}: unread capacitance unit '{line.strip()}'")
                scale = float(fields[1]) * SPEF_UNITS[fields[2].upper()]
            elif keyword == "*NAME_MAP":
                in_map = True
            elif keyword == "*D_NET":
                in_map = False
                if scale is None:
                    raise CheckError(f"{path}: D_NET before *C_UNIT")
                if len(fields) != 3:
                    raise CheckError(f"{path}:{number_}: unread line '{line.strip()}'")
                name = names.get(fields[1], fields[1])
                totals[spef_name(name)] = float(fields[2]) * scale
            elif in_map and re.match(r"\*\d+$", keyword):
                if len(fields) != 2:
                    raise CheckError(f"{path}:{number_}: unread name map line '{line.strip()}'")
                names[keyword] = fields[1]
            else:
                in_map = False
    if not totals:
        raise CheckError(f"{path} holds no nets")
    return totals


def read_spef_pins(path):
    """Pins (instance:pin) and ports of every net, by the CONN sections."""
    names = {}
    pins = {}
    current = None
    delimiter = ":"
    in_map = in_conn = False
    with open(require(path, "parasitics"), errors="replace") as stream:
        for number_, line in enumerate(stream, 1):
            if not line.startswith("*"):
                continue
            fields = line.split()
            keyword = fields[0]
            if keyword == "*DELIMITER" and len(fields) == 2:
                delimiter = fields[1]
            elif keyword == "*NAME_MAP":
                in_map = True
            elif keyword == "*D_NET":
                in_map = False
                current = spef_name(names.get(fields[1], fields[1]))
                pins[current] = set()
            elif keyword == "*CONN":
                in_conn = True
            elif keyword in ("*CAP", "*RES", "*END"):
                in_conn = False
            elif in_conn and keyword in ("*I", "*P"):
                if len(fields) < 3:
                    raise CheckError(f"{path}:{number_}: unread line '{line.strip()}'")
                if keyword == "*I":
                    instance, found, pin = fields[1].rpartition(delimiter)
                    if not found:
                        raise CheckError(f"{path}:{number_}: no pin in '{line.strip()}'")
                    name = names.get(instance, instance) + delimiter + pin
                else:
                    name = names.get(fields[1], fields[1])
                pins[current].add(spef_name(name))
            elif in_map and re.match(r"\*\d+$", keyword) and len(fields) == 2:
                names[keyword] = fields[1]
    return {net: frozenset(found) for net, found in pins.items()}


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Module:
    def __init__(self, name, start):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.start = start
        self.end = start

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else format(int(digit, 16), "04b")
                       for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "x" if bits[0] in "xz" else "0")
    return ["'" + bit for bit in bits]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.text = text
        self.tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(strip_comments(text))]
        self.position = 0

    def error(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.position][0]
        if expected is not None and token != expected:
            self.error(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.error(f"expected a name, found '{token}'")
        return token

    def modules(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module(self.tokens[self.position - 1][1])
                modules[module.name] = module
            else:
                self.error(f"unread text '{token}' outside a module")
        return modules

    def module(self, start):
        module = Module(self.name(), start)
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.peek()
                if token in ("input", "output", "inout"):
                    self.declaration(module, self.take(), ")")
                    continue
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                self.error(f"module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                module.end = self.tokens[self.position - 1][1] + len("endmodule")
                return module
            if token in DECLARATIONS:
                self.declaration(module, self.take(), ";")
                self.take(";")
            elif token == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        self.error(f"assign of {len(right)} bits to {len(left)}")
                    module.assigns.extend(zip(left, right))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            else:
                self.instance(module)

    def declaration(self, module, kind, closing):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        span = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            span = (high, low)
        while True:
            name = self.name()
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if closing == ")":
                    module.ports.append(name)
            if self.peek() != ",":
                return
            self.take(",")
            if self.peek() in ("input", "output", "inout") or self.peek() == closing:
                return

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            self.error(f"parameters on instance of {master} are not read")
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))


def read_netlist(path):
    path = require(path, "netlist")
    text = path.read_text(errors="replace")
    modules = Parser(text, path).modules()
    if not modules:
        raise CheckError(f"{path} holds no module")
    for module in modules.values():
        module.text = text[module.start:module.end]
    return modules


def top_module(modules, name, path):
    if name not in modules:
        raise CheckError(f"{path} has no module {name}")
    return modules[name]


# ----------------------------------------------------------------------------
# Cell classes of the kit
# ----------------------------------------------------------------------------

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def flavour(master):
    match = STANDARD_CELL.search(master)
    return match.group(1) if match else None


def load_json(path):
    try:
        return json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON ({error})")
