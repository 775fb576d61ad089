#!/usr/bin/env python3
"""Tabulate the port budgets of each level by interface and mode, from the per-mode constraints of the hand-off."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
# Interfaces are named by their first word, or by two words where the first is shared. Reset and scan ports
# stand alone.
SHARED = {"cw", "rq", "cfg"}
ALONE = {"scan", "core"}


class BudgetError(Exception):
    pass


def interface(port):
    base = re.sub(r"\[\d+\]$", "", port)
    words = base.split("_")
    if words[0] in ALONE or len(words) == 1:
        return base
    if words[0] in SHARED and len(words) > 2:
        return "_".join(words[:2]) + "_"
    return words[0] + "_"


def read_sdc(path):
    period = None
    delays = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("create_clock"):
            found = re.search(r"-period\s+(\S+)", line)
            if not found:
                raise BudgetError(f"{path}:{number}: clock without a period")
            period = float(found.group(1))
            continue
        found = re.match(r"set_(input|output)_delay\s+(\S+)\s+(.*)$", line)
        if not found:
            continue
        kind, value, rest = found.group(1), float(found.group(2)), found.group(3)
        ports = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", rest)
        if not ports:
            raise BudgetError(f"{path}:{number}: no port list in: {line}")
        options = re.sub(r"\[get_\w+ \{[^}]*\}\]", "", rest).split()
        side = [word for word in options if word in ("-min", "-max")]
        if len(side) != 1 or set(options) - {"-clock", "-min", "-max", "-add_delay", "-reference_pin"}:
            raise BudgetError(f"{path}:{number}: delay not understood: {line}")
        for port in ports.group(1).split():
            delays.setdefault(port, {})[(kind, side[0][1:])] = value
    if period is None:
        raise BudgetError(f"{path}: no clock")
    return period, delays


def read_sides(path, macro):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, flags=re.M)
    if not size:
        raise BudgetError(f"{path}: no SIZE")
    width, height = map(float, size.groups())
    sides = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if not rect:
            continue
        x1, y1, x2, y2 = map(float, rect.groups())
        if abs(y1) < 1e-6:
            sides[name] = "south"
        elif abs(x1) < 1e-6:
            sides[name] = "west"
        elif abs(x2 - width) < 1e-6:
            sides[name] = "east"
        elif abs(y2 - height) < 1e-6:
            sides[name] = "north"
    return sides


def span(values):
    low, high = min(values), max(values)
    return f"{low / 1000:.3f}" if low == high else f"{low / 1000:.3f} to {high / 1000:.3f}"


def level_table(folder, level):
    sides = read_sides(folder / level / f"{level}.lef", level)
    groups = {}
    periods = {}
    for mode in MODES:
        period, delays = read_sdc(folder / level / f"{level}_{mode}.sdc")
        periods[mode] = period
        free = sorted(set(sides) - set(delays) - {"core_clk", "VDD", "VSS"})
        if free:
            raise BudgetError(f"{level} {mode}: no budget on {len(free)} ports, {' '.join(free[:5])}")
        for port, values in delays.items():
            kinds = {kind for kind, _ in values}
            if len(kinds) != 1 or len(values) != 2:
                raise BudgetError(f"{level} {mode}: {port} has delays {sorted(values)}, one latest and one "
                                  "earliest expected")
            kind = kinds.pop()
            key = (interface(port), kind)
            entry = groups.setdefault(key, {"ports": set(), "sides": set()})
            entry["ports"].add(port)
            entry["sides"].add(sides.get(port, "unplaced"))
            entry.setdefault(mode, []).append((values[(kind, "max")], values[(kind, "min")]))
    rows = []
    for (name, kind), entry in sorted(groups.items()):
        row = [f"``{name}``", "in" if kind == "input" else "out", ", ".join(sorted(entry["sides"])),
               str(len(entry["ports"]))]
        for mode in MODES:
            if mode not in entry or len(entry[mode]) != len(entry["ports"]):
                raise BudgetError(f"{level}: {name} {kind} has no budget in every port in {mode}")
            latest = [value[0] for value in entry[mode]]
            earliest = [value[1] for value in entry[mode]]
            row += [span(latest), span(earliest), span([periods[mode] - value for value in latest])]
        rows.append(row)
    return periods, groups, rows


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    folder = Path(options.folder)

    header = ["ports", "dir", "edge", "pins"]
    header += [f"{mode}: {what}" for mode in MODES for what in ("latest outside", "earliest outside", "inside")]
    top_periods, _, top_rows = level_table(folder, options.top)
    periods, groups, rows = level_table(folder, options.block)

    # THE SLICE'S SPLIT
    shares = set()
    earliest_in = set()
    for (_, kind), entry in groups.items():
        for mode in MODES:
            shares |= {round(latest / periods[mode], 4) for latest, _ in entry[mode]}
            if kind == "input":
                earliest_in |= {earliest for _, earliest in entry[mode]}
    if len(shares) != 1 or len(earliest_in) != 1:
        raise BudgetError(f"{options.block}: the outside share is {sorted(shares)} and the earliest input change "
                          f"{sorted(earliest_in)}, where one value each was expected")
    share = shares.pop()
    earliest = earliest_in.pop()

    text = [
        "Port budgets",
        "============",
        "",
        "Every port of both levels is registered next to its pin, and every delay counts from the mean clock",
        "arrival at the level's own registers (the reference pin of each delay in the per-mode constraints).",
        "The tables give, in ns, the largest and smallest delay outside the level and what is left of the period",
        "inside.",
        "",
        f"In ``{options.block}`` the period is split {share:.0%} outside and {1 - share:.0%} inside:",
        "",
    ]
    text += [f"- ``{mode}``: {periods[mode] * share / 1000:.2f} ns outside and {periods[mode] * (1 - share) / 1000:.2f}"
             f" ns inside, at a period of {periods[mode] / 1000:g} ns;" for mode in MODES]
    text[-1] = text[-1][:-1] + "."
    text += [
        "",
        "Inside the slice a port path is only the clock-to-output of its pin register and a short wire, and",
        "outside it runs from the top's register next to the slice over the strip, so the outside gets the",
        f"larger share. An input changes no earlier than {earliest / 1000:.3f} ns after the clock, the",
        "clock-to-output of the top's register that drives it, and an output may change at once (0 ns).",
        "One set holds for all four instances, since they are placed in one orientation with one pin order.",
        "",
        f"The top's budgets are the specification's limits in ``{MODES[0]}``, and half the period in ``{MODES[1]}``.",
        "",
        options.block,
        "-" * len(options.block),
        "",
    ]
    text += rst_table(f"{options.block} budgets", header, rows)
    text += ["", options.top, "-" * len(options.top), ""]
    text += rst_table(f"{options.top} budgets", header, top_rows)
    Path(options.out).write_text("\n".join(text) + "\n")
    print(f"budgets: {len(rows)} rows for {options.block}, {len(top_rows)} for {options.top} in {options.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BudgetError, OSError, ValueError, KeyError) as error:
        print(f"budgets: {error}")
        sys.exit(1)
