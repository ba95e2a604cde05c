#!/usr/bin/env python3
# ==============================================================================
# handoff_gds.py
# Hand-off layout read back against the abstract
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Read the hand-off GDS and compare its outline with the LEF")
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--empty", nargs="*", default=[], help="cells that may have no shapes")
args = parser.parse_args()

with open(args.lef) as stream:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", stream.read(), re.M)
if not size:
    print(f"FAIL  {args.lef} has no SIZE")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
layout.read(args.gds)
problems = []
tops = [cell.name for cell in layout.top_cells()]
if tops != ["csa"]:
    problems.append(f"top cells {tops}, wanted csa alone")
top = layout.cell("csa")
if top is not None:
    box = top.dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 \
            or abs(box.height() - height) > 1e-3:
        problems.append(f"outline {box} differs from the abstract's {width} x {height} um")

# Every cell below the top holds shapes, except those named as empty
used = set()
if top is not None:
    for index in top.each_child_cell():
        used.add(index)
    for index in list(used):
        used.update(layout.cell(index).called_cells())
empty = sorted({layout.cell(index).name for index in used if layout.cell(index).bbox().empty()})
unexpected = [name for name in empty if name not in args.empty]
if unexpected:
    problems.append(f"cells without shapes: {', '.join(unexpected)}")

print(f"gds: top {', '.join(tops)}, {len(used)} cells, outline {width} x {height} um, "
      f"empty by design: {', '.join(name for name in empty if name in args.empty) or 'none'}")
for problem in problems:
    print(f"FAIL  {problem}")
sys.exit(1 if problems else 0)
