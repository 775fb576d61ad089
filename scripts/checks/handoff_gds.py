#!/usr/bin/env python3
"""Read the hand-off GDS back: the top cell, its slice instances and the slice's own GDS, against the LEFs."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_common import CheckError
from handoff_lef import read_lef

try:
    import klayout.db as db
except ImportError as error:
    print(f"FAIL no layout reader: {error}")
    print("handoff_gds FAIL")
    sys.exit(1)

TOLERANCE = 0.0005


def read_gds(path):
    if not Path(path).is_file():
        raise CheckError(f"no GDS {path}")
    layout = db.Layout()
    layout.read(str(path))
    return layout


def box_um(layout, cell):
    box = cell.bbox()
    unit = layout.dbu
    return box.left * unit, box.bottom * unit, box.right * unit, box.top * unit


def same_box(box, width, height):
    return all(abs(a - b) < TOLERANCE for a, b in zip(box, (0.0, 0.0, width, height)))


def shape_count(cell):
    return sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes())


def def_origins(path, block):
    """Placed origins (um) and orientation of every component of the block in a DEF."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS")
    scale = int(units.group(1))
    found = re.findall(rf"^\s*-\s+(\S+)\s+{re.escape(block)}\s.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                       rf"\s+(\w+)", text, flags=re.M)
    return {name: (int(x) / scale, int(y) / scale, orientation) for name, x, y, orientation in found}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the top's merged GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--instances", type=int, required=True, help="instances of the block in the top")
    parser.add_argument("--def", dest="def_file", help="the routed top, whose placement the instances must match")
    parser.add_argument("--abstract", default="", help="cells that are expected to have no layout")
    options = parser.parse_args()

    faults = []
    (top_width, top_height), _ = read_lef(options.top_lef, options.top)
    (block_width, block_height), _ = read_lef(options.block_lef, options.block)

    # THE BLOCK'S OWN GDS
    block_layout = read_gds(options.block_gds)
    tops = [cell.name for cell in block_layout.top_cells()]
    if tops != [options.block]:
        faults.append(f"{options.block_gds}: top cells {', '.join(tops) or 'none'}, not {options.block}")
        raise CheckError("; ".join(faults))
    own = block_layout.top_cell()
    own_box = box_um(block_layout, own)
    if not same_box(own_box, block_width, block_height):
        faults.append(f"{options.block_gds}: box {own_box} against the LEF's {block_width} x {block_height} um")

    # THE TOP
    layout = read_gds(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        raise CheckError(f"{options.gds}: top cells {', '.join(tops) or 'none'}, not {options.top}")
    top = layout.top_cell()
    top_box = box_um(layout, top)
    if not same_box(top_box, top_width, top_height):
        faults.append(f"{options.gds}: box {top_box} against the LEF's {top_width} x {top_height} um")

    # SLICE INSTANCES
    if not layout.has_cell(options.block):
        raise CheckError(f"{options.gds} has no cell {options.block}")
    block = layout.cell(options.block)
    placed = []
    for instance in top.each_inst():
        if instance.cell_index != block.cell_index():
            continue
        if instance.is_regular_array():
            faults.append(f"{options.block} is placed as an array")
        trans = instance.dcplx_trans
        if trans.angle != 0 or trans.is_mirror() or abs(trans.mag - 1) > 1e-9:
            faults.append(f"{options.block} at {trans.disp} is placed as {trans}, not R0")
        placed.append((round(trans.disp.x, 4), round(trans.disp.y, 4)))
    placed.sort()
    if len(placed) != options.instances:
        faults.append(f"{len(placed)} instances of {options.block} in {options.top}, not {options.instances}")
    if options.def_file:
        expected = def_origins(options.def_file, options.block)
        wanted = sorted((round(x, 4), round(y, 4)) for x, y, _ in expected.values())
        if wanted != placed:
            faults.append(f"instances at {placed}, the DEF places them at {wanted}")
        for name, (_, _, orientation) in sorted(expected.items()):
            if orientation != "N":
                faults.append(f"the DEF places {name} in {orientation}, which the GDS reader would not give as R0")

    # THE SLICE'S LAYOUT CAME IN WHOLE
    merged_box = box_um(layout, block)
    if not same_box(merged_box, block_width, block_height):
        faults.append(f"{options.block} in {options.gds}: box {merged_box} against the LEF's "
                      f"{block_width} x {block_height} um")
    counts = {"instances": (block.child_instances(), own.child_instances()),
              "shapes": (shape_count(block), shape_count(own))}
    for what, (merged, alone) in counts.items():
        if merged != alone:
            faults.append(f"{options.block} in the top holds {merged} {what}, its own GDS {alone}")

    # CELLS WITHOUT LAYOUT
    allowed = set(options.abstract.split())
    empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty() or cell.is_ghost_cell()})
    for name in empty:
        if name not in allowed:
            faults.append(f"cell {name} has no layout")

    # REPORT
    print(f"handoff_gds {options.top}: top cell {top.name}, {top_box[2]:g} x {top_box[3]:g} um, "
          f"{layout.cells()} cells")
    print(f"handoff_gds {options.block}: {len(placed)} instances at " +
          ", ".join(f"({x:g}, {y:g})" for x, y in placed) +
          f"; {counts['instances'][0]} instances and {counts['shapes'][0]} shapes inside, as in its own GDS")
    print(f"cells without layout: {', '.join(empty) or 'none'}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"handoff_gds {options.top} " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"FAIL {error}")
        print("handoff_gds FAIL")
        sys.exit(1)
