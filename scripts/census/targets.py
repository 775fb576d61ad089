#!/usr/bin/env python3
"""Holds the cell census and the top's power and IR drop to the targets of the cell recovery."""
import csv
import json
import re
import sys
from pathlib import Path


# Each census figure: the table that holds it and the line that gives it.
CENSUS_FIGURES = {
    "placed cells": ("kinds", r"^placed cells\s+(\d+)\s"),
    "delay cells": ("kinds", r"^delay cells \(hold cells, other HB\)\s+(\d+)\s*$"),
    "registers holding a constant": ("units", r"^registers holding a constant: (\d+)\s*$"),
}


def census_figure(census_dir, level, figure):
    if figure not in CENSUS_FIGURES:
        raise ValueError(f"unknown census figure {figure}")
    kind, label = CENSUS_FIGURES[figure]
    table = Path(census_dir) / f"{kind}_{level}.txt"
    if not table.is_file():
        raise ValueError(f"missing census table {table}")
    pattern = re.compile(label)
    for line in table.read_text().splitlines():
        match = pattern.match(line)
        if match:
            return float(match.group(1))
    raise ValueError(f"{table} has no line for {figure}")


def signoff_figure(report_dir, level, figure):
    report = Path(report_dir) / level / "report.json"
    if not report.is_file():
        raise ValueError(f"missing sign-off report {report}")
    data = json.loads(report.read_text())
    if figure in data.get("figures", {}):
        return float(data["figures"][figure])
    for item in data.get("checks", {}).get("ir", {}).get("items", []):
        if item.get("name") == figure:
            match = re.match(r"^([0-9.]+) %", item.get("text", ""))
            if not match:
                raise ValueError(f"cannot read {figure} from '{item.get('text')}'")
            return float(match.group(1))
    raise ValueError(f"{report} has no figure {figure}")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: targets.py TARGETS.csv CENSUS_DIR SIGNOFF_DIR")
    targets, census_dir, report_dir = sys.argv[1:]
    failed = 0
    rows = list(csv.DictReader(open(targets)))
    if not rows:
        sys.exit("census targets: FAIL no targets listed")
    for row in rows:
        try:
            if row["source"] == "census":
                value = census_figure(census_dir, row["level"], row["figure"])
            elif row["source"] == "sign-off":
                value = signoff_figure(report_dir, row["level"], row["figure"])
            else:
                raise ValueError(f"unknown source {row['source']}")
        except ValueError as error:
            print(f"FAIL {row['level']} {row['figure']}: {error}")
            failed += 1
            continue
        limit = float(row["limit"])
        if row["rule"] == "at most":
            met = value <= limit
        elif row["rule"] == "below":
            met = value < limit
        elif row["rule"] == "at least":
            met = value >= limit
        else:
            raise SystemExit(f"census targets: FAIL unknown rule {row['rule']}")
        print(f"{'pass' if met else 'FAIL'} {row['level']} {row['figure']}: {value:g} ({row['rule']} {limit:g})")
        failed += 0 if met else 1
    print(f"census targets: {'PASS' if failed == 0 else 'FAIL'}, {len(rows) - failed} of {len(rows)} met")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
