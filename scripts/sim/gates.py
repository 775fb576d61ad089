import glob
import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MACRO_MODELS = ROOT / "rtl/models"
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
SIMULATE = os.environ.get("SIM_GATES_RUN", str(ROOT / "tools/simulate_gates.sh"))
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


# NETLIST PARSING
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}        # bus name to (msb, lsb)
        self.directions = {}    # port name to input or output
        self.instances = []     # (cell, name, {pin: [bits]})
        self.assigns = []       # (lhs bits, rhs bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return [f"1'b{digits[0].lower()}"] * int(width)
    number = int(digits, base)
    return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]


def parse_expression(module, tokens, position):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(module, tokens, position)
            bits += part
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 5
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)], position
        return [f"{name}[{high}]"], position + 3
    return module.bits(name), position


def parse_netlist(paths):
    modules = {}
    for path in paths:
        tokens = tokenize(Path(path).read_text())
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(name_of(tokens[position + 1]))
                modules[module.name] = module
                while tokens[position] != ";":
                    position += 1
                position += 1
                continue
            if token == "endmodule":
                module = None
                position += 1
                continue
            if module is None:
                raise NetlistError(f"{path}: text outside a module near token {position}: {token}")
            end = position
            while tokens[end] != ";":
                end += 1
            statement = tokens[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                bus = None
                if rest and rest[0] == "[":
                    bus = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in (name_of(t) for t in rest if t != ","):
                    if bus:
                        module.ranges[name] = bus
                    if keyword in ("input", "output"):
                        module.directions[name] = keyword
                    elif keyword == "inout":
                        raise NetlistError(f"{path}: inout port {name} in {module.name}")
            elif keyword == "assign":
                equals = statement.index("=")
                lhs, _ = parse_expression(module, statement, 1)
                rhs, _ = parse_expression(module, statement, equals + 1)
                if len(lhs) != len(rhs):
                    raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
                module.assigns.append((lhs, rhs))
            else:
                cell = name_of(keyword)
                index = 1
                if statement[index] == "#":
                    raise NetlistError(f"{path}: parameterised instance of {cell} in {module.name}")
                instance = name_of(statement[index])
                index += 1
                if statement[index] != "(":
                    raise NetlistError(f"{path}: unparsed statement in {module.name}: {' '.join(statement[:6])}")
                pins = {}
                index += 1
                while statement[index] != ")":
                    if statement[index] == ",":
                        index += 1
                        continue
                    if statement[index] != ".":
                        raise NetlistError(f"{path}: connection by order on {instance} in {module.name}")
                    pin = name_of(statement[index + 1])
                    if statement[index + 3] == ")":
                        pins[pin] = []
                        index += 4
                        continue
                    bits, index = parse_expression(module, statement, index + 3)
                    pins[pin] = bits
                    index += 1
                module.instances.append((cell, instance, pins))
    return modules


# CELL MODELS
# The kit has models for RVT only, and repeats its primitives in every file. The first copy of each is kept, and
# the modules are copied under the LVT and SLVT names, into the work folder.
def cell_models(kit, output):
    files = sorted(glob.glob(f"{kit}/asap7sc7p5t_*_RVT_TT_*.v")) + [f"{kit}/empty.v"]
    missing = [path for path in files if not os.path.isfile(path)]
    if len(files) < 6 or missing:
        raise NetlistError(f"cell models missing under {kit}")
    blocks = {}
    for path in files:
        text = Path(path).read_text()
        for match in re.finditer(r"^(primitive|module)\s+(\w+).*?^end\1\b", text, flags=re.S | re.M):
            blocks.setdefault(match.group(2), (match.group(1), match.group(0)))
    with open(output, "w") as channel:
        channel.write("`timescale 1ns/10ps\n")
        for name, (kind, text) in blocks.items():
            if kind == "primitive":
                channel.write(text + "\n")
        for vt in ("R", "L", "SL"):
            for name, (kind, text) in blocks.items():
                if kind == "module":
                    channel.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text) + "\n")
    return sum(1 for kind, _ in blocks.values() if kind == "module")


def macro_models(modules, design_cells):
    files = []
    for cell in sorted(design_cells):
        if cell in modules or VT_SUFFIX.search(cell):
            continue
        model = MACRO_MODELS / f"{cell}.sv"
        if not model.is_file():
            raise NetlistError(f"no simulation model for macro {cell} in {MACRO_MODELS}")
        files.append(model)
    return files


# FILE LIST
def write_file_list(work, netlists, modules, bench, kit=KIT_MODELS, defines=()):
    cells = work / "cells.v"
    cell_models(kit, cells)
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    lines = [f"+define+{define}" for define in defines] + [str(cells.resolve())]
    lines += [str(model) for model in macro_models(modules, used)]
    lines += [str(Path(netlist).resolve()) for netlist in netlists]
    lines.append(str(bench))
    file_list = work / "files.f"
    file_list.write_text("\n".join(lines) + "\n")
    return file_list


# SIMULATION
def simulate(file_list, top, plusargs, log_path, timeout):
    # Gives the exit status, or None with the reason when the simulation did not finish.
    command = [SIMULATE, str(file_list), top] + list(plusargs)
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode, None
    except subprocess.TimeoutExpired:
        return None, f"the simulation ran past {timeout} s"
    except OSError as error:
        return None, f"the simulator did not start: {error}"
