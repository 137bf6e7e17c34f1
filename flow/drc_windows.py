"""Counts the DRC windows that sign-off's draws checked, from the window files of each draw.

Each window file holds the die's layout clipped to one window, the vertical M9 straps in x
and the horizontal M8 straps in y, so a window is counted as the cell of the die's grid of
windows that holds the centre of those two spans.
"""

import argparse
import glob
import os
import sys

import klayout.db as kdb


def window_cell(path, columns, rows):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    boxes = {}
    for name, layer in (("M8", 80), ("M9", 90)):
        index = layout.find_layer(layer, 0)
        region = kdb.Region(top.begin_shapes_rec(index)) if index is not None else kdb.Region()
        if region.is_empty():
            sys.exit(f"{path}: no {name} straps")
        boxes[name] = region.bbox().to_dtype(layout.dbu)
    x = boxes["M9"].center().x
    y = boxes["M8"].center().y
    column = min(columns - 1, int((x - die.left) / (die.width() / columns)))
    row = min(rows - 1, int((y - die.bottom) / (die.height() / rows)))
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--columns", type=int, default=49)
    parser.add_argument("--rows", type=int, default=10)
    parser.add_argument("--map", action="store_true", help="print the checked windows, north up")
    parser.add_argument("draws", nargs="+", help="output folders of the drc runs")
    args = parser.parse_args()

    windows = args.columns * args.rows
    seen = set()
    for folder in args.draws:
        paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if not paths:
            sys.exit(f"no window files in {folder}/drc")
        cells = {window_cell(path, args.columns, args.rows) for path in paths}
        if len(cells) != len(paths):
            sys.exit(f"{folder}: {len(paths)} window files map to {len(cells)} cells of the grid")
        new = cells - seen
        seen |= cells
        print(f"{folder}: {len(cells)} windows, {len(new)} not seen before")
    print(f"checked {len(seen)} of {windows} windows, {windows - len(seen)} not checked")
    if args.map:
        for row in reversed(range(args.rows)):
            print("".join("#" if (column, row) in seen else "." for column in range(args.columns)))


if __name__ == "__main__":
    main()
