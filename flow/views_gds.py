import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--width", type=float, required=True)
parser.add_argument("--height", type=float, required=True)
parser.add_argument("--macros", nargs="*", default=[])
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
failures = []

# one top cell, the block, at the die's size
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    failures.append(f"top cells {tops}, not [{arguments.top}]")
top = layout.cell(arguments.top)
if top is not None:
    box = top.dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - arguments.width) > 0.001 \
            or abs(box.height() - arguments.height) > 0.001:
        failures.append(f"top cell spans {box}, not the die of {arguments.width} x {arguments.height} um")
    print(f"CHECK gds top {arguments.top}: {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells, {len(layout.layer_indexes())} layers")

# Every cell is merged in with its shapes. The kit has only an abstract of its SRAMs, so their cells
# stay empty and are told, not failed.
empty = [layout.cell(index).name for index in range(layout.cells())
         if layout.cell(index).bbox().empty() and layout.cell(index).name not in arguments.macros]
if empty:
    failures.append(f"{len(empty)} cells without shapes, first {empty[:5]}")
for macro in arguments.macros:
    cell = layout.cell(macro)
    placed = 0 if top is None else sum(1 for instance in top.each_inst() if instance.cell.name == macro)
    if cell is None or placed == 0:
        failures.append(f"macro {macro} is not placed in the GDS")
        continue
    shapes = "no shapes, abstract only in the kit" if cell.bbox().empty() else f"{cell.dbbox().width():.2f} x {cell.dbbox().height():.2f} um"
    print(f"CHECK gds macro {macro}: {placed} placed, {shapes}")

for failure in failures:
    print(f"FAIL: {failure}")
sys.exit(1 if failures else 0)
