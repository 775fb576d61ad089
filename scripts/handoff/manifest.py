#!/usr/bin/env python3
"""Write MANIFEST.rst of a hand-off folder: every file, what it is, what made it and when, at which commit."""

import argparse
import datetime
import fnmatch
import hashlib
import subprocess
import sys
from pathlib import Path

# FILES
# (pattern, content, step that made it, its log under the build folder, rests on typical-only memory views)
FILES = [
    ("{top}/{top}.gds", "GDS of the top, with the four slice instances merged in from the slice's own GDS",
     "GDS merge of the routed top", "{top}/logs/gds.log", False),
    ("{block}/{block}.gds", "GDS of the slice", "GDS stream of the routed slice", "", False),
    ("{level}/{level}.lef", "abstract: outline, pins, supply straps and obstructions",
     "view session of the slow corner", "{level}/logs/7_views_ss.log", False),
    ("{level}/{level}_ss.lib", "timing view at SS, mode func", "view session of SS alone",
     "{level}/logs/7_views_ss.log", True),
    ("{level}/{level}_tt.lib", "timing view at TT, mode func", "view session of TT alone",
     "{level}/logs/7_views_tt.log", True),
    ("{level}/{level}_ff.lib", "timing view at FF, mode func", "view session of FF alone",
     "{level}/logs/7_views_ff.log", True),
    ("{level}/{level}.v", "routed netlist, fill and tie cells included", "layout stage 6_final",
     "{level}/logs/6_final.log", False),
    ("{level}/{level}.spef", "parasitics of the routed level, for SS, TT and FF alike",
     "layout stage 6_final", "{level}/logs/6_final.log", False),
    ("{level}/{level}_func.sdc", "constraints of mode func (1 GHz, scan_en held at 0)",
     "timer session on the routed level", "{level}/logs/7_sdc_func.log", False),
    ("{level}/{level}_shift.sdc", "constraints of mode shift (100 MHz, scan_en held at 1)",
     "timer session on the routed level", "{level}/logs/7_sdc_shift.log", False),
    ("south_pins.csv", "south pin list: order, layer and position of every pin of the south edge",
     "constraints/south_pins.csv, written by scripts/make_pin_list.py", "", False),
    ("budgets.rst", "port budgets of both levels by interface and mode, with the slice's split",
     "scripts/handoff/budgets.py on the per-mode constraints of this folder", "", False),
    ("flat_timing/flat_timing.log", "verdict and worst slacks of flat timing across both levels",
     "flat timing check", "{top}/checks/flat_timing.log", True),
    ("flat_timing/*_*.setup.rpt", "flat setup paths (20 a group), per mode and corner",
     "flat timing check", "{top}/checks/flat", True),
    ("flat_timing/*_*.hold.rpt", "flat hold paths (20 a group), per mode and corner",
     "flat timing check", "{top}/checks/flat", True),
]


def git(*words):
    result = subprocess.run(["git", *words], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)}: {result.stdout.strip()}")
    return result.stdout


def stamp(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")


def digest(path):
    hashing = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            hashing.update(block)
    return hashing.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--build", required=True)
    options = parser.parse_args()
    folder = Path(options.folder)
    build = Path(options.build)

    entries = []
    for pattern, content, step, log, estimate in FILES:
        levels = [options.top, options.block] if "{level}" in pattern else [None]
        for level in levels:
            names = {"top": options.top, "block": options.block, "level": level}
            entries.append((pattern.format(**names), content, step, log.format(**names), estimate))

    files = sorted(path.relative_to(folder).as_posix() for path in folder.rglob("*")
                   if path.is_file() and path.name != "MANIFEST.rst")
    rows = []
    unknown = []
    for name in files:
        match = next((entry for entry in entries if fnmatch.fnmatch(name, entry[0])), None)
        if match is None:
            unknown.append(name)
            continue
        _, content, step, log, estimate = match
        made_by = step + (f" (``build/{log}``)" if log else "")
        rows.append([f"``{name}``", content, made_by, stamp(folder / name), digest(folder / name)[:16],
                     "estimate" if estimate else ""])
    missing = [entry[0] for entry in entries if not any(fnmatch.fnmatch(name, entry[0]) for name in files)]
    if unknown or missing:
        for name in unknown:
            print(f"manifest: {name} is no file of the hand-off")
        for pattern in missing:
            print(f"manifest: nothing in the folder matches {pattern}")
        return 1

    # COMMIT
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]
    tree = "The tree was clean." if not changed else \
        f"The tree was not clean: {len(changed)} tracked files differed from the commit (" + \
        ", ".join(line[3:] for line in changed[:10]) + ")."
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")
    layouts = {level: stamp(build / level / "6_final.odb") for level in (options.block, options.top)}

    text = [
        "Hand-off manifest",
        "=================",
        "",
        f"Written by ``make handoff`` at {now} UTC at commit {commit}. {tree}",
        "",
        "Every layout stage was held against this commit's inputs by its stamp before the views were gathered. A",
        "stage whose inputs were unchanged was not run again, so the routed databases can be older than this",
        f"folder: the slice's is from {layouts[options.block]} UTC and the top's from {layouts[options.top]} UTC.",
        "The times below are those of the files that were copied in. Each sha256 is cut to 16 digits.",
        "",
        ".. list-table:: Files",
        "   :header-rows: 1",
        "",
    ]
    for row in [["file", "content", "made by", "made (UTC)", "sha256", "estimate"]] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    text += [
        "",
        "Estimates",
        "---------",
        "",
        "The top's memories and the slice's register files have one typical timing view each, which the",
        "constraints derate by 10% (0.90 early and 1.10 late) at every corner. Every figure that rests on a path",
        "through a memory is therefore an estimate: the timing views of both levels at every corner and the flat",
        "timing reports, as marked above. The GDS, LEF, netlists, parasitics, constraints and pin list hold no",
        "such figure.",
        "",
        "The kit has one set of extraction rules, so each level has one SPEF, which serves SS, TT and FF alike.",
    ]
    (folder / "MANIFEST.rst").write_text("\n".join(text) + "\n")
    print(f"manifest: {len(rows)} files at {commit[:12]} ({'clean' if not changed else 'not clean'})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError) as error:
        print(f"manifest: {error}")
        sys.exit(1)
