#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import json
import re
import sys
from pathlib import Path

MEMORY_CELL = re.compile(r"^(fakeram|fakeregfile)")
KIT_CELL = re.compile(r"_ASAP7_75t_[RLS]+$")
REGISTER_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV)")
CLOCK_BUFFER_NAME = re.compile(r"^(clkbuf_|clkload)")
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]

# The kit's memories clock a port only when the port's enable is high at the edge, whatever the clock pin draws.
ENABLE_PIN = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}

# Memory enables inside a slice, traced to the slice's ports for a level that sees the slice only at its pins.
# Reorder writes are cw_wr_valid one cycle late and bitmap writes cw_fold_valid two cycles late; state writes are
# da_valid one cycle late, and each descriptor is fetched once; each reorder read makes one release beat.
SLICE_PROXY = {
    ("gen_reorder[*].u_reorder.u_macro", "wen_in"): "cw_wr_valid",
    ("gen_reorder[*].u_reorder.u_macro", "ren_in"): "rl_valid",
    ("u_bitmap_mem.u_macro", "wen_in"): "cw_fold_valid",
    ("u_bitmap_mem.u_macro", "ren_in"): "da_valid",
    ("u_state_mem.u_macro", "wen_in"): "da_valid",
    ("u_state_mem.u_macro", "ren_in"): "da_valid",
}
PROXY_TOLERANCE = 0.01

GROUPS = [
    ("memory_clock", "memory clock pins"),
    ("memory_other", "memories' other pins and analysis power"),
    ("clock_tree", "clock tree (buffers and clock gates)"),
    ("registers", "registers"),
    ("logic", "other logic"),
    ("leakage", "leakage"),
    ("blocks", "hardened blocks (their own runs)"),
]


class Failure(Exception):
    pass


# SIGN-OFF FOLDER

def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"missing {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise Failure(f"{path} has no figures ({error})")
    missing = [name for name in REPORT_FIGURES if name not in figures]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)}")
    return {name: float(figures[name]) for name in REPORT_FIGURES}


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise Failure(f"missing {path}")
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise Failure(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [name for name in INSTANCE_COLUMNS if name not in header]
    if missing:
        raise Failure(f"{path} has no column {', '.join(missing)}")
    column = {name: header.index(name) for name in INSTANCE_COLUMNS}
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path} line {number}: {len(fields)} fields, not {len(header)}: {line[:80]!r}")
        try:
            internal, switching, leakage, total = (float(fields[column[name]]) for name in INSTANCE_COLUMNS[2:])
        except ValueError:
            raise Failure(f"{path} line {number}: unparsed power: {line[:80]!r}")
        if abs(total - internal - switching - leakage) > 1e-9 + 1e-6 * abs(total):
            raise Failure(f"{path} line {number}: total is not the sum of its parts")
        rows.append({"name": fields[column["instance"]], "cell": fields[column["cell"]], "internal": internal,
                     "switching": switching, "leakage": leakage, "total": total})
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_power_script(folder):
    path = folder / "power" / "power.tcl"
    if not path.is_file():
        raise Failure(f"missing {path}")
    text = path.read_text()
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    annotate = re.search(r'^set ::so::annotate "([^"]*)"$', text, re.M)
    if not libraries or not annotate:
        raise Failure(f"{path}: no Liberty list or activity file named")
    paths = [Path(name) for name in re.findall(r'"([^"]+)"', libraries.group(1))]
    for name in paths + [Path(annotate.group(1))]:
        if not name.is_file():
            raise Failure(f"{path} names {name}, which is missing")
    return paths, Path(annotate.group(1))


def read_activity(path):
    # Each entry is a pin or port with its transitions per second and the share of the window it spent high.
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    lines = path.read_text().split("\n")
    for number, line in enumerate(lines, start=1):
        if line.startswith("foreach "):
            break
        if line == "":
            continue
        match = entry.match(line)
        if not match:
            raise Failure(f"{path} line {number}: unparsed: {line[:80]!r}")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Failure(f"{path} line {number}: unparsed value: {line[:80]!r}")
    else:
        raise Failure(f"{path} ends without the loop that applies it, so it may be cut short")
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


class Level:
    def __init__(self, folder):
        self.folder = Path(folder)
        if not self.folder.is_dir():
            raise Failure(f"missing sign-off folder {self.folder}")
        self.report = read_report(self.folder)
        self.instances = read_instances(self.folder)
        self.libraries, self.activity_path = read_power_script(self.folder)
        self.activity = read_activity(self.activity_path)
        report = json.loads((self.folder / "report.json").read_text())
        self.name = report.get("name", self.folder.name)
        # A run of the power check alone charges the hardened blocks nothing, so their own runs are added here.
        self.partial = report.get("verdict") == "PARTIAL"
        self._cells = {}

    def cell(self, name):
        if name not in self._cells:
            self._cells[name] = find_cell(self.libraries, name)
        return self._cells[name]

    def pin_activity(self, pin):
        if pin not in self.activity:
            raise Failure(f"{self.activity_path} has no activity for {pin}")
        return self.activity[pin]


# LIBERTY

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, name, fallback=None):
        return self.attributes.get(name, [fallback])[0]


def tokens(text, source):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"{source}: unparsed Liberty at {text[position:position + 40]!r}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        found.append(token[1:-1] if token.startswith('"') else token)
    return found


def parse_liberty(text, source):
    items = tokens(text, source)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(items):
            raise Failure(f"{source}: Liberty ends early")
        token = items[position]
        if expected and token != expected:
            raise Failure(f"{source}: expected {expected!r}, found {token!r} near token {position}")
        position += 1
        return token

    def body(group):
        nonlocal position
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                group.attributes.setdefault(name, []).append(take())
                if position < len(items) and items[position] == ";":
                    position += 1
            elif mark == "(":
                arguments = []
                while items[position] != ")":
                    token = take()
                    if token != ",":
                        arguments.append(token)
                take(")")
                if position < len(items) and items[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, []).append(arguments)
                    if position < len(items) and items[position] == ";":
                        position += 1
            else:
                raise Failure(f"{source}: unparsed Liberty statement {name!r} {mark!r}")

    top = Group("file", [])
    body_text = items + ["}"]
    items = body_text
    body(top)
    if position != len(items):
        raise Failure(f"{source}: text after the library")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise Failure(f"{source}: {len(libraries)} library groups")
    return libraries[0]


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def find_cell(libraries, name):
    pattern = re.compile(r'\bcell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)')
    for path in libraries:
        text = read_text(path)
        if pattern.search(text):
            library = parse_liberty(text, path)
            for cell in library.children("cell"):
                if cell.arguments and cell.arguments[0] == name:
                    return library, cell, path
    raise Failure(f"no Liberty of the power check holds {name}")


def energy_unit(library, source):
    # Liberty internal power is in the capacitance unit times the voltage unit squared.
    load = library.attribute("capacitive_load_unit")
    voltage = library.attribute("voltage_unit")
    if not load or not voltage:
        raise Failure(f"{source}: no capacitance or voltage unit")
    scale = {"ff": 1e-15, "pf": 1e-12}.get(load[1].lower())
    match = re.fullmatch(r"1(m?)V", voltage)
    if scale is None or not match:
        raise Failure(f"{source}: unread units {load} {voltage}")
    volts = 1e-3 if match.group(1) else 1.0
    return float(load[0]) * scale * volts * volts


def table(group, source):
    values = group.attribute("values")
    if values is None:
        raise Failure(f"{source}: power table without values")
    rows = [[float(number) for number in row.split(",")] for row in values]
    indices = [[float(number) for number in group.attribute(f"index_{n}")[0].split(",")]
               for n in (1, 2) if group.attribute(f"index_{n}")]
    return indices, rows


def lookup(group, source, slew, load):
    indices, rows = table(group, source)
    if not indices:
        return rows[0][0]
    if len(indices) == 1:
        return interpolate(indices[0], rows[0], slew)
    column = [interpolate(indices[1], row, load) for row in rows]
    return interpolate(indices[0], column, slew)


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < point:
        upper += 1
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - low) / (high - low)


def pins(cell):
    found = {}
    for group in cell.groups:
        if group.kind in ("pin", "bus"):
            for name in group.arguments:
                found[name] = group
    return found


def clock_pin_energy(library, cell, source):
    # Joules per transition of each clock pin, rise and fall averaged; the kit's memory tables hold one value.
    unit = energy_unit(library, source)
    energies = {}
    for name, pin in pins(cell).items():
        if pin.attribute("clock") != "true":
            continue
        per_edge = 0.0
        for power in pin.children("internal_power"):
            for edge in ("rise_power", "fall_power"):
                for group in power.children(edge):
                    values = {value for row in table(group, source)[1] for value in row}
                    if len(values) != 1:
                        raise Failure(f"{source}: {name}'s {edge} depends on slew; its share can't be taken here")
                    per_edge += values.pop() / 2
        energies[name] = per_edge * unit
    if not energies:
        raise Failure(f"{source}: {cell.arguments[0]} has no clock pin")
    return energies


# KINDS

def kind_of(row):
    cell, name = row["cell"], row["name"]
    if MEMORY_CELL.match(cell):
        return "memory"
    if not KIT_CELL.search(cell):
        return "block"
    if cell.startswith("ICG") or (CLOCK_BUFFER_CELL.match(cell) and CLOCK_BUFFER_NAME.match(name)):
        return "clock_tree"
    if REGISTER_CELL.match(cell):
        return "registers"
    return "logic"


def memory_clock_power(level, row):
    library, cell, source = level.cell(row["cell"])
    parts = {}
    for pin, energy in clock_pin_energy(library, cell, source).items():
        density, _ = level.pin_activity(f"{row['name']}.{pin}")
        parts[pin] = energy * density
    return parts


# SPLIT

def check_sums(level):
    for part in ("internal", "switching", "leakage"):
        listed = sum(row[part] for row in level.instances) * 1e3
        stated = level.report[f"{part}_power_mw"]
        if abs(listed - stated) > 1e-3 + 1e-5 * stated:
            raise Failure(f"{level.folder}: instances.tsv sums {part} to {listed:.4f} mW, the report to {stated:.4f}")


def split(level, block_power):
    check_sums(level)
    watts = {key: 0.0 for key, _ in GROUPS}
    blocks = {}
    for row in level.instances:
        kind = kind_of(row)
        dynamic = row["internal"] + row["switching"]
        watts["leakage"] += row["leakage"]
        if kind == "memory":
            clock = sum(memory_clock_power(level, row).values())
            if clock > row["internal"] * (1 + 1e-6):
                raise Failure(f"{row['name']}: clock pins {clock:.3e} W exceed its internal power")
            watts["memory_clock"] += clock
            watts["memory_other"] += dynamic - clock
        elif kind == "block":
            blocks[row["cell"]] = blocks.get(row["cell"], 0) + 1
            watts["blocks"] += dynamic
        else:
            watts[kind] += dynamic
    groups = {key: value * 1e3 for key, value in watts.items()}

    # The check adds each memory's analysis power and each hardened block's own run after the instance sums.
    added = level.report["power_mw"] - sum(row["total"] for row in level.instances) * 1e3
    charged = 0.0
    for cell, count in blocks.items():
        if cell not in block_power:
            raise Failure(f"{level.folder}: {count} instances of {cell}; name its own sign-off folder with --block")
        groups["blocks"] += count * block_power[cell]
        charged += count * block_power[cell]
    if not level.partial:
        added -= charged
    if added < -1e-3:
        raise Failure(f"{level.folder}: the hardened blocks' own runs exceed what the check added ({added:.3f} mW)")
    groups["memory_other"] += added
    total = sum(groups.values())
    expected = level.report["power_mw"] + (charged if level.partial else 0.0)
    if abs(total - expected) > 1e-3:
        raise Failure(f"{level.folder}: groups sum to {total:.3f} mW against {expected:.3f}")
    return groups, added, blocks


def print_split(level, groups, added, blocks):
    total = sum(groups.values())
    window = level.report["workload_ns"]
    print(f"{level.name}: {total:.2f} mW over a {window:.1f} ns window ({level.folder})")
    if level.partial and blocks:
        print(f"  the power check ran alone and read {level.report['power_mw']:.3f} mW without the hardened blocks, "
              f"whose own runs are added below")
    print(f"  {'group':44} {'mW':>9} {'share':>7}")
    for key, title in GROUPS:
        if key == "blocks" and not blocks:
            continue
        print(f"  {title:44} {groups[key]:9.3f} {100 * groups[key] / total:6.1f}%")
    print(f"  {'total':44} {total:9.3f}")
    print(f"  analysis power added to the memories by the check: {added:.3f} mW")
    print(f"  the check's own groups (leakage inside): clock {level.report['clock_power_mw']:.3f}, sequential "
          f"{level.report['sequential_power_mw']:.3f}, combinational {level.report['combinational_power_mw']:.3f}, "
          f"macro {level.report['macro_power_mw']:.3f} mW")


def block_powers(arguments):
    powers = {}
    for item in arguments or []:
        cell, _, folder = item.partition("=")
        if not folder:
            raise Failure(f"--block takes CELL=FOLDER, not {item!r}")
        powers[cell] = read_report(Path(folder))["power_mw"]
    return powers


# ENABLES

def memory_ports(level):
    ports = []
    clock = level.pin_activity(level.clock)[0]
    for row in level.instances:
        if kind_of(row) != "memory":
            continue
        library, cell, source = level.cell(row["cell"])
        for pin, energy in clock_pin_energy(library, cell, source).items():
            if pin not in ENABLE_PIN:
                raise Failure(f"{row['cell']}: no enable known for clock pin {pin}")
            density, _ = level.pin_activity(f"{row['name']}.{pin}")
            _, enable = level.pin_activity(f"{row['name']}.{ENABLE_PIN[pin]}")
            ports.append({"instance": row["name"], "cell": row["cell"], "clock_pin": pin,
                          "enable_pin": ENABLE_PIN[pin], "enable": enable, "clocked": density / clock,
                          "energy": energy, "clock_density": clock})
    return ports


def proxy_for(instance, pin):
    for (pattern, enable_pin), port in SLICE_PROXY.items():
        if enable_pin == pin and fnmatch.fnmatchcase(instance, pattern.replace("[*]", "[[]*[]]")):
            return port
    return None


def check_proxies(slice_level, ports):
    for port in ports:
        proxy = proxy_for(port["instance"], port["enable_pin"])
        if proxy is None:
            raise Failure(f"no slice port stands for {port['instance']}.{port['enable_pin']}")
        _, duty = slice_level.pin_activity(proxy)
        if abs(duty - port["enable"]) > PROXY_TOLERANCE * max(port["enable"], 1e-6):
            raise Failure(f"{proxy} is high {duty:.5f} of the slice's run, {port['instance']}.{port['enable_pin']} "
                          f"{port['enable']:.5f}: the port does not stand for the enable")


def block_ports(level, slice_level, slice_ports):
    found = []
    for row in level.instances:
        if kind_of(row) != "block":
            continue
        if row["cell"] != slice_level.name:
            raise Failure(f"{row['name']}: no sign-off folder given for {row['cell']}")
        for port in slice_ports:
            inner = f"{row['name']}.{port['instance']}.{port['enable_pin']}"
            if inner in level.activity:
                enable, source = level.activity[inner][1], "inside"
            else:
                proxy = proxy_for(port["instance"], port["enable_pin"])
                enable, source = level.pin_activity(f"{row['name']}.{proxy}")[1], f"port {proxy}"
            found.append(dict(port, instance=f"{row['name']}.{port['instance']}", enable=enable, source=source))
    return found


def print_ports(title, ports):
    print(title)
    print(f"  {'memory port':52} {'enable':>8} {'clocked':>8} {'pin mW':>8} {'gated mW':>9}  enable from")
    for port in ports:
        now = port["energy"] * port["clocked"] * port["clock_density"] * 1e3
        gated = port["energy"] * port["enable"] * port["clock_density"] * 1e3
        name = f"{port['instance']}.{port['clock_pin']}"
        print(f"  {name:52} {100 * port['enable']:7.3f}% {100 * port['clocked']:7.2f}% {now:8.3f} {gated:9.3f}  "
              f"{port['enable_pin']}{' (' + port['source'] + ')' if 'source' in port else ''}")


# EXPECTED POWER

def gate_energy(level, cell_name, slew_ps, load_ff):
    # Joules per clock cycle of a clock gate, held off and passing the clock, from its Liberty tables.
    library, cell, source = level.cell(cell_name)
    unit = energy_unit(library, source)
    cell_pins = pins(cell)
    for name in ("CLK", "ENA", "SE", "GCLK"):
        if name not in cell_pins:
            raise Failure(f"{source}: {cell_name} has no pin {name}")
    energies = {}
    for state, enable in (("off", 0), ("on", 1)):
        values = {"ENA": enable, "SE": 0, "GCLK": 0, "CLK": 0}
        energy = 0.0
        for power in cell_pins["CLK"].children("internal_power"):
            if condition(power.attribute("when", "1"), values, source):
                for edge in ("rise_power", "fall_power"):
                    for group in power.children(edge):
                        energy += lookup(group, source, slew_ps, load_ff)
        if enable:
            for power in cell_pins["GCLK"].children("internal_power"):
                if condition(power.attribute("when", "1"), values, source):
                    for edge in ("rise_power", "fall_power"):
                        for group in power.children(edge):
                            energy += lookup(group, source, slew_ps, load_ff)
        energies[state] = energy * unit
    return energies, library, source


def condition(text, values, source):
    expression = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
    if not names <= set(values):
        raise Failure(f"{source}: unread condition {text!r}")
    return bool(eval(expression, {"__builtins__": {}}, dict(values)))


def supply_voltage(library, source):
    value = library.attribute("nom_voltage")
    if value is None:
        raise Failure(f"{source}: no nominal voltage")
    return float(value)


def pin_capacitance(level, cell_name, pin):
    library, cell, source = level.cell(cell_name)
    load = library.attribute("capacitive_load_unit")
    value = pins(cell).get(pin) and pins(cell)[pin].attribute("capacitance")
    if not load or value is None:
        raise Failure(f"{source}: no capacitance for {cell_name} pin {pin}")
    return float(value) * {"ff": 1e-15, "pf": 1e-12}[load[1].lower()] * float(load[0])


def buffer_energy(level, cell_name, slew_ps, load_ff):
    # Joules per cycle of a buffer passing the clock: every internal power table of its pins, rise and fall.
    library, cell, source = level.cell(cell_name)
    energy = 0.0
    for pin in pins(cell).values():
        for power in pin.children("internal_power"):
            for edge in ("rise_power", "fall_power"):
                for group in power.children(edge):
                    energy += lookup(group, source, slew_ps, load_ff)
    return energy * energy_unit(library, source)


def gating_change(level, ports, gate, buffer, slew_ps, clock_hz):
    # Per port: the clock pin draws only in enabled cycles, and the gate and the buffer that the tree builder puts
    # behind it add their own energy. The leaf net carries the gate's clock pin in place of the memory's, and the
    # gated net (buffer input, memory clock pin) switches only in enabled cycles. Wire capacitance is left out.
    rows = []
    for port in ports:
        memory_load = pin_capacitance(level, port["cell"], port["clock_pin"])
        buffer_load = pin_capacitance(level, buffer, "A")
        energies, library, source = gate_energy(level, gate, slew_ps, buffer_load * 1e15)
        volts = supply_voltage(library, source)
        gate_load = pin_capacitance(level, gate, "CLK")
        enable = port["enable"]
        pin_now = port["energy"] * port["clocked"] * port["clock_density"]
        pin_gated = port["energy"] * enable * port["clock_density"]
        gate_power = clock_hz * ((1 - enable) * energies["off"] + enable * energies["on"])
        buffer_power = clock_hz * enable * buffer_energy(level, buffer, slew_ps, memory_load * 1e15)
        nets = clock_hz * volts * volts * (gate_load - memory_load * port["clocked"]
                                           + (buffer_load + memory_load) * enable)
        rows.append(dict(port, pin_now=pin_now, pin_gated=pin_gated, gate=gate_power + buffer_power, tree=nets))
    return rows


def print_change(title, rows):
    saving = sum(row["pin_now"] - row["pin_gated"] for row in rows) * 1e3
    gates = sum(row["gate"] for row in rows) * 1e3
    tree = sum(row["tree"] for row in rows) * 1e3
    print(title)
    print(f"  memory clock pins now {sum(row['pin_now'] for row in rows) * 1e3:.3f} mW, gated "
          f"{sum(row['pin_gated'] for row in rows) * 1e3:.3f} mW: -{saving:.3f} mW")
    print(f"  clock gates and their buffers ({len(rows)} of each): +{gates:.4f} mW")
    print(f"  clock nets (gate clock pin for memory pin on the leaf, gated nets at the enable rate): {tree:+.4f} mW")
    return -saving + gates + tree


def expect(slice_level, top_level, top_gated, gate, buffer, slew_ps):
    clock_hz = slice_level.pin_activity(slice_level.clock)[0] / 2
    slice_ports = memory_ports(slice_level)
    slice_rows = gating_change(slice_level, slice_ports, gate, buffer, slew_ps, clock_hz)
    slice_change = print_change(f"{slice_level.name}: every memory port clocked only when enabled "
                                f"(its own run, {slice_level.folder})", slice_rows)
    slice_power = slice_level.report["power_mw"] + slice_change
    print(f"  {slice_level.name} expected: {slice_level.report['power_mw']:.3f} {slice_change:+.3f} = "
          f"{slice_power:.3f} mW")

    top_ports = [port for port in memory_ports(top_level)
                 if any(fnmatch.fnmatchcase(port["instance"], pattern) for pattern in top_gated)]
    if not top_ports:
        raise Failure(f"no memory of {top_level.name} matches {top_gated}")
    top_rows = gating_change(top_level, top_ports, gate, buffer, slew_ps, clock_hz)
    top_change = print_change(f"{top_level.name}: {len(top_ports)} more memory ports gated ({top_level.folder})",
                              top_rows)
    slices = sum(1 for row in top_level.instances if kind_of(row) == "block" and row["cell"] == slice_level.name)
    own = top_level.report["power_mw"]
    if not top_level.partial:
        own -= slices * slice_level.report["power_mw"]
    block = own + top_change + slices * slice_power
    print(f"  {top_level.name} own share: {own:.3f} {top_change:+.3f} = {own + top_change:.3f} mW")
    print(f"  block expected: {own + top_change:.3f} + {slices} x {slice_power:.3f} = {block:.3f} mW "
          f"(sign-off charges each {slice_level.name} its own run)")
    return slice_power, block


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Power groups and memory enables from sign-off power checks")
    parser.add_argument("--clock", default="core_clk", help="clock port whose rate every clock pin is held to")
    commands = parser.add_subparsers(dest="command", required=True)
    split_command = commands.add_parser("split", help="power of each level by group")
    split_command.add_argument("folders", nargs="+", type=Path)
    split_command.add_argument("--block", action="append", help="CELL=FOLDER: a hardened block's own sign-off")
    enables_command = commands.add_parser("enables", help="each memory port's enable rate over the power window")
    enables_command.add_argument("folder", type=Path)
    enables_command.add_argument("--slice", type=Path, help="the slice's own sign-off, for slices at this level")
    expect_command = commands.add_parser("expect", help="power with the memory ports clocked only when enabled")
    expect_command.add_argument("--slice", type=Path, required=True)
    expect_command.add_argument("--top", type=Path, required=True)
    expect_command.add_argument("--gate-top", action="append", default=[], help="top memory instances to gate")
    expect_command.add_argument("--gate-cell", default="ICGx1_ASAP7_75t_R")
    expect_command.add_argument("--buffer-cell", default="BUFx24_ASAP7_75t_R", help="the buffer behind each gate")
    expect_command.add_argument("--slew-ps", type=float, default=30.0, help="clock slew at the gates")
    arguments = parser.parse_args()

    try:
        if arguments.command == "split":
            powers = block_powers(arguments.block)
            for folder in arguments.folders:
                level = Level(folder)
                print_split(level, *split(level, powers))
        elif arguments.command == "enables":
            level = Level(arguments.folder)
            level.clock = arguments.clock
            print_ports(f"{level.name}: memory ports over a {level.report['workload_ns']:.1f} ns window",
                        memory_ports(level))
            if arguments.slice:
                slice_level = Level(arguments.slice)
                slice_level.clock = arguments.clock
                slice_ports = memory_ports(slice_level)
                check_proxies(slice_level, slice_ports)
                print_ports(f"{level.name}: slice memory ports over the same window", block_ports(
                    level, slice_level, slice_ports))
        else:
            slice_level, top_level = Level(arguments.slice), Level(arguments.top)
            slice_level.clock = top_level.clock = arguments.clock
            expect(slice_level, top_level, arguments.gate_top, arguments.gate_cell, arguments.buffer_cell,
                   arguments.slew_ps)
    except Failure as error:
        sys.exit(f"groups: FAIL {error}")


if __name__ == "__main__":
    main()
