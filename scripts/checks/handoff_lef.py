#!/usr/bin/env python3
"""Read a hand-off LEF back against the level's netlist and, for the top, the south pin list."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_common import CheckError, netlist_ports

TOLERANCE = 0.0005


def read_lef(path, macro):
    text = Path(path).read_text()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, flags=re.M | re.S)
    if not found:
        raise CheckError(f"{path} has no MACRO {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, flags=re.M)
    if not size:
        raise CheckError(f"{path}: MACRO {macro} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin)
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise CheckError(f"{path}: pin {name}: unparsed line: {line.strip()}")
                shapes.append((layer, *map(float, words[1:])))
        if not shapes:
            raise CheckError(f"{path}: pin {name} has no shape")
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else "", "shapes": shapes}
    declared = len(re.findall(r"^\s*PIN\s", body, flags=re.M))
    if declared != len(pins):
        raise CheckError(f"{path}: parsed {len(pins)} of {declared} pins")
    return (float(size.group(1)), float(size.group(2))), pins


def read_pin_list(path):
    with open(path) as channel:
        rows = list(csv.DictReader(line for line in channel if not line.startswith("#")))
    if not rows:
        raise CheckError(f"{path} lists no pin")
    for key in ("pin", "side", "layer", "x_um"):
        if key not in rows[0]:
            raise CheckError(f"{path} has no column {key}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--netlist", required=True, help="the level's netlist, whose module gives the ports")
    parser.add_argument("--pin-list", help="pins that must lie on the south edge as listed")
    parser.add_argument("--supply-layer", required=True, help="layer of the VDD and VSS pins")
    options = parser.parse_args()

    (width, height), pins = read_lef(options.lef, options.macro)
    faults = []

    # PORTS
    ports = netlist_ports(options.netlist, options.macro)
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    for name in sorted(set(ports) - signals):
        faults.append(f"port {name} of the netlist has no pin in the LEF")
    for name in sorted(signals - set(ports)):
        faults.append(f"pin {name} of the LEF is no port of the netlist")
    for name in sorted(set(ports) & signals):
        if directions[ports[name]] != pins[name]["direction"]:
            faults.append(f"pin {name} is {pins[name]['direction']} in the LEF, {ports[name]} in the netlist")

    # SUPPLIES
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins or pins[name]["use"] != use:
            faults.append(f"no {use} pin {name}")
            continue
        layers = sorted({shape[0] for shape in pins[name]["shapes"]})
        if layers != [options.supply_layer]:
            faults.append(f"{name} is on {', '.join(layers)}, not {options.supply_layer}")

    # SOUTH PINS
    listed = 0
    if options.pin_list:
        for row in read_pin_list(options.pin_list):
            listed += 1
            name = row["pin"]
            if name not in pins:
                faults.append(f"listed pin {name} is not in the LEF")
                continue
            if row["side"] != "S":
                raise CheckError(f"{options.pin_list}: {name} is on side {row['side']}, which this check does not read")
            x = float(row["x_um"])
            shapes = pins[name]["shapes"]
            match = [shape for shape in shapes if shape[0] == row["layer"] and abs(shape[2]) < TOLERANCE
                     and abs((shape[1] + shape[3]) / 2 - x) < TOLERANCE]
            if not match:
                where = ", ".join(f"{s[0]} x = {(s[1] + s[3]) / 2:.4f} y = {s[2]:.3f}" for s in shapes)
                faults.append(f"{name} is at {where}, not {row['layer']} x = {x:.4f} on the south edge")

    # REPORT
    supplies = sum(1 for pin in pins.values() if pin["use"] in ("POWER", "GROUND"))
    print(f"handoff_lef {options.macro}: SIZE {width:g} x {height:g} um, {len(signals)} signal pins and "
          f"{supplies} supply pins, {len(ports)} netlist ports, {listed} listed south pins")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    print(f"handoff_lef {options.macro} " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        print("handoff_lef FAIL")
        sys.exit(1)
