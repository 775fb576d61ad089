#!/usr/bin/env python3
"""Read a level's hand-off timing views back in the timer, one view a session, and compare the corners."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_common import CheckError, constant_outputs, netlist_ports

ROOT = Path(__file__).resolve().parents[2]
TIMER = os.environ.get("TIMER_RUN", str(ROOT / "tools/timer.sh"))
SESSION = ROOT / "scripts/checks/handoff_liberty.tcl"
ORDER = ("ff", "tt", "ss")


def write_wrapper(path, cell, ports):
    buses = {}
    for port, direction in ports.items():
        found = re.fullmatch(r"(.+)\[(\d+)\]", port)
        name, bit = (found.group(1), int(found.group(2))) if found else (port, None)
        buses.setdefault(name, [direction, []])
        if bit is not None:
            buses[name][1].append(bit)
    lines = [f"module view_wrapper ({', '.join(buses)});"]
    for name, (direction, bits) in buses.items():
        lines.append(f"  {direction} {f'[{max(bits)}:{min(bits)}] ' if bits else ''}{name};")
    lines.append(f"  {cell} u_view ({', '.join(f'.{name}({name})' for name in buses)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def run_session(environment, log, timeout):
    try:
        result = subprocess.run([TIMER, str(SESSION), str(log)], env={**os.environ, **environment}, cwd=ROOT,
                                timeout=timeout, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the session ran past {timeout} s (log {log})")
    except OSError as error:
        raise CheckError(f"the timer did not start: {error}")
    text = Path(log).read_text() if Path(log).is_file() else ""
    errors = [line for line in text.splitlines() if line.startswith("[ERROR")]
    if result.returncode != 0 or errors:
        raise CheckError(f"the session exited with {result.returncode} (log {log})"
                         + (f": {errors[0]}" if errors else ""))
    return text


def number(value):
    return None if value == "none" else float(value)


def parse_session(text, log):
    outputs, inputs, done = {}, {}, None
    for line in text.splitlines():
        if not line.startswith("view "):
            continue
        words = line.split()
        if words[1] == "output" and len(words) == 7:
            outputs[words[2]] = [number(value) for value in words[3:]]
        elif words[1] == "input" and len(words) == 5:
            inputs[words[2]] = [number(value) for value in words[3:]]
        elif words[1] == "done" and len(words) == 6:
            done = (int(words[3]), int(words[5]))
        else:
            raise CheckError(f"unparsed line in {log}: {line}")
    if done is None:
        raise CheckError(f"{log}: the session did not finish")
    if done != (len(outputs), len(inputs)):
        raise CheckError(f"{log}: {len(outputs)} outputs and {len(inputs)} inputs read, {done} reported")
    return outputs, inputs


def parse_report(path):
    library, pins = None, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "Library" and len(words) == 2:
            library = words[1]
        elif line.startswith(" ") and len(words) >= 2 and words[1] in ("input", "output", "inout"):
            pins[words[0]] = words[1]
    if library is None or not pins:
        raise CheckError(f"{path}: no library or no pins in the cell report")
    return library, pins


def compress(names):
    """Bus bits as ranges: cpl_be[0:63]."""
    buses = {}
    for name in names:
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        buses.setdefault(found.group(1) if found else name, []).append(int(found.group(2)) if found else None)
    parts = []
    for bus, bits in sorted(buses.items()):
        if None in bits:
            parts.append(bus)
            continue
        bits.sort()
        runs = [[bits[0], bits[0]]]
        for bit in bits[1:]:
            if bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        parts.append(bus + "[" + ",".join(f"{a}" if a == b else f"{a}:{b}" for a, b in runs) + "]")
    return " ".join(parts)


def minimum_period(path, clock):
    """The clock pin's minimum_period in the Liberty text, which the timer's cell report does not show."""
    text = Path(path).read_text()
    pin = re.search(rf'^\s*pin\("?{re.escape(clock)}"?\)\s*\{{(.*?)^\s*pin\(', text, flags=re.M | re.S)
    if not pin:
        raise CheckError(f"{path}: no pin {clock}")
    found = re.findall(r'timing_type\s*:\s*minimum_period\s*;.*?values\("([^"]+)"\)', pin.group(1), flags=re.S)
    return float(found[0]) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--netlist", required=True, help="the level's netlist, whose module gives the ports")
    parser.add_argument("--view", action="append", required=True, metavar="CORNER=LIBERTY")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a session")
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    views = dict(entry.split("=", 1) for entry in options.view)
    if sorted(views) != sorted(ORDER):
        raise CheckError(f"views of {', '.join(ORDER)} expected, got {', '.join(sorted(views))}")
    ports = netlist_ports(options.netlist, options.cell)
    wrapper = work / f"{options.cell}_wrapper.v"
    write_wrapper(wrapper, options.cell, ports)

    faults = []
    figures = {}
    constant = None
    for corner in ORDER:
        if not Path(views[corner]).is_file():
            raise CheckError(f"no view {views[corner]}")
        report = work / f"{options.cell}_{corner}.cell.rpt"
        log = work / f"{options.cell}_{corner}.log"
        environment = {"VIEW_CELL": options.cell, "VIEW_LIB": str(Path(views[corner]).resolve()),
                       "VIEW_REPORT": str(report.resolve()), "VIEW_WRAPPER": str(wrapper.resolve())}
        outputs, inputs = parse_session(run_session(environment, log, options.timeout), log)
        library, pins = parse_report(report)

        # THE CELL
        if library != f"{options.cell}_{corner}":
            faults.append(f"{corner}: the view's library is {library}, not {options.cell}_{corner}")
        for name in sorted(set(ports) ^ set(pins)):
            where = "the netlist" if name in ports else "the view"
            faults.append(f"{corner}: port {name} is only in {where}")
        for name in sorted(set(ports) & set(pins)):
            if ports[name] != pins[name]:
                faults.append(f"{corner}: {name} is {pins[name]} in the view, {ports[name]} in the netlist")

        # ARCS
        # An output without an arc from the clock must be tied in the netlist.
        untimed = sorted(name for name, values in outputs.items() if None in values)
        unchecked = sorted(name for name, values in inputs.items() if None in values)
        if untimed and constant is None:
            constant = constant_outputs(options.netlist, options.cell, untimed)
        for name in untimed:
            if name not in constant:
                faults.append(f"{corner}: output {name} has no arc from the clock and is not tied")
        timed = {name: values for name, values in outputs.items() if None not in values}
        checked = {name: values for name, values in inputs.items() if None not in values}
        period = minimum_period(views[corner], "core_clk")
        if period is None:
            faults.append(f"{corner}: the clock pin has no minimum period")
        figures[corner] = {
            "period": period,
            "outputs": timed, "unchecked": unchecked, "tied": untimed, "outputs_count": len(outputs), "inputs_count": len(inputs),
            "late": max((max(v[0], v[1]) for v in timed.values()), default=None),
            "early": min((min(v[2], v[3]) for v in timed.values()), default=None),
            "setup": max((1000.0 - v[0] for v in checked.values()), default=None),
            "hold": max((-v[1] for v in checked.values()), default=None),
        }

    # CORNERS
    # A view written in a session with several corners loaded can carry the slow corner's figures, so each output
    # must come out sooner, and the minimum period be shorter, at every faster corner.
    for faster, slower in zip(ORDER, ORDER[1:]):
        if figures[faster]["unchecked"] != figures[slower]["unchecked"]:
            faults.append(f"inputs without checks differ between {faster} and {slower}")
        if figures[faster]["tied"] != figures[slower]["tied"]:
            faults.append(f"outputs without arcs differ between {faster} and {slower}")
        periods = (figures[faster]["period"], figures[slower]["period"])
        if None not in periods and periods[0] >= periods[1]:
            faults.append(f"minimum period at {faster} {periods[0]:.1f} ps, not below {slower} {periods[1]:.1f} ps")
        same = 0
        for name, values in figures[faster]["outputs"].items():
            other = figures[slower]["outputs"].get(name)
            if other is None:
                continue
            if max(values[:2]) >= max(other[:2]) or min(values[2:]) >= min(other[2:]):
                same += 1
                if same <= 5:
                    faults.append(f"{name}: clock-to-output at {faster} {max(values[:2]):.1f} / {min(values[2:]):.1f} "
                                  f"ps, not below {slower} {max(other[:2]):.1f} / {min(other[2:]):.1f} ps")
        if same > 5:
            faults.append(f"and {same - 5} more outputs no faster at {faster} than at {slower}")

    # REPORT
    print(f"handoff_liberty {options.cell}: {len(ports)} ports in the netlist")
    print(f"{'corner':<7}{'outputs':>8}{'tied':>5}{'inputs':>7}{'no check':>9}{'clk-out max':>12}"
          f"{'clk-out min':>12}{'setup':>8}{'hold':>8}{'period':>8}  (ps)")
    for corner in reversed(ORDER):
        f = figures[corner]
        cells = [f"{f[key]:.1f}" if f[key] is not None else "none"
                 for key in ("late", "early", "setup", "hold", "period")]
        print(f"{corner:<7}{f['outputs_count']:>8}{len(f['tied']):>5}{f['inputs_count']:>7}{len(f['unchecked']):>9}"
              f"{cells[0]:>12}{cells[1]:>12}{cells[2]:>8}{cells[3]:>8}{cells[4]:>8}")
    for key, label in (("tied", "tied outputs"), ("unchecked", "inputs without a check")):
        if figures["ss"][key]:
            print(f"{label}: {compress(figures['ss'][key])}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    print(f"handoff_liberty {options.cell} " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        print("handoff_liberty FAIL")
        sys.exit(1)
