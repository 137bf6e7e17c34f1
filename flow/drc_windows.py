"""Counts the DRC windows that sign-off's draws checked, from the window files of each draw.

A map that an earlier count printed with --map (north up, one character a window, '#' checked)
can be read back with --earlier, from any text that holds it, such as a run record, so that draws
whose window files are gone still count.

Each window file holds the die's layout clipped to one window, the vertical M9 straps in x
and the horizontal M8 straps in y, so a window is counted as the cell of the die's grid of
windows that holds the centre of those two spans.
"""

import argparse
import re
import statistics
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


def read_map(path, columns, rows):
    """The checked windows of a map printed by --map: the text must hold exactly `rows` lines
    of `columns` characters, each '#' or '.'."""
    lines = []
    with open(path) as text:
        for line in text:
            line = line.strip()
            if len(line) == columns and set(line) <= set("#."):
                lines.append(line)
    if len(lines) != rows:
        sys.exit(f"{path}: {len(lines)} map lines of {columns} windows, where the die has {rows} rows")
    return {(column, rows - 1 - index) for index, line in enumerate(lines)
            for column, mark in enumerate(line) if mark == "#"}


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def macro_sizes(lefs):
    """MACRO name -> (width, height) in um, from LEF files."""
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def window_content(def_path, lefs, columns, rows):
    """Per window of the die's grid: signal wire in um (routed segments of NETS, clipped to the
    window) and the share of its area under macros of the given LEFs."""
    sizes = macro_sizes(lefs)
    wire = {}
    cover = {}
    macros = []
    section = None
    units = None
    die = None
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(v) / units for v in re.findall(r"-?\d+", line)]
                width = (die[2] - die[0]) / columns
                height = (die[3] - die[1]) / rows
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
                x, y = (float(v) / units for v in POINT.search(line).groups())
                w, h = sizes[words[2]]
                if words[-2] in ("E", "W", "FE", "FW"):
                    w, h = h, w
                macros.append((x, y, x + w, y + h))
            elif section == "NETS" and ("ROUTED" in words or "NEW" in words):
                points = POINT.findall(line)
                if len(points) != 2:
                    continue
                (x0, y0), (x1, y1) = points
                x0, y0 = float(x0) / units, float(y0) / units
                x1 = x0 if x1 == "*" else float(x1) / units
                y1 = y0 if y1 == "*" else float(y1) / units
                clip_segment(wire, die, width, height, columns, rows, x0, y0, x1, y1)
    if units is None or die is None:
        sys.exit(f"{def_path}: no UNITS or DIEAREA")
    for left, bottom, right, top in macros:
        for column in range(columns):
            for row in range(rows):
                wl = die[0] + column * width
                wb = die[1] + row * height
                dx = min(right, wl + width) - max(left, wl)
                dy = min(top, wb + height) - max(bottom, wb)
                if dx > 0 and dy > 0:
                    cover[(column, row)] = cover.get((column, row), 0.0) + dx * dy / (width * height)
    return wire, cover, len(macros)


def clip_segment(wire, die, width, height, columns, rows, x0, y0, x1, y1):
    """Adds a horizontal or vertical segment's length to the windows that it crosses."""
    if y0 == y1:
        row = min(rows - 1, int((y0 - die[1]) / height))
        low, high = sorted((x0, x1))
        for column in range(columns):
            left = die[0] + column * width
            length = min(high, left + width) - max(low, left)
            if length > 0:
                wire[(column, row)] = wire.get((column, row), 0.0) + length
    elif x0 == x1:
        column = min(columns - 1, int((x0 - die[0]) / width))
        low, high = sorted((y0, y1))
        for row in range(rows):
            bottom = die[1] + row * height
            length = min(high, bottom + height) - max(low, bottom)
            if length > 0:
                wire[(column, row)] = wire.get((column, row), 0.0) + length


def report_content(seen, def_path, lefs, columns, rows):
    wire, cover, count = window_content(def_path, lefs, columns, rows)
    if count == 0:
        sys.exit(f"{def_path}: no macro of the given LEFs is placed")
    classes = {}
    for column in range(columns):
        for row in range(rows):
            cell = (column, row)
            kind = "under macros (half or more)" if cover.get(cell, 0.0) >= 0.5 else "beside macros"
            state = "checked" if cell in seen else "not checked"
            classes.setdefault((kind, state), []).append(wire.get(cell, 0.0))
    print(f"signal wire of {def_path}: {sum(wire.values()):.0f} um; {count} macros")
    print(f"{'windows':30} {'state':12} {'count':>6} {'wire um: median':>16} {'min':>8} {'max':>8}")
    for (kind, state), lengths in sorted(classes.items()):
        print(f"{kind:30} {state:12} {len(lengths):6d} {statistics.median(lengths):16.0f} "
              f"{min(lengths):8.0f} {max(lengths):8.0f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--columns", type=int, default=49)
    parser.add_argument("--rows", type=int, default=10)
    parser.add_argument("--map", action="store_true", help="print the checked windows, north up")
    parser.add_argument("--earlier", action="append", default=[],
                        help="a text holding a map printed by --map, counted as checked")
    parser.add_argument("--def", dest="def_path",
                        help="a routed DEF: signal wire and macro cover of checked and unchecked windows")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, with --def")
    parser.add_argument("draws", nargs="*", help="output folders of the drc runs")
    args = parser.parse_args()

    windows = args.columns * args.rows
    seen = set()
    for path in args.earlier:
        cells = read_map(path, args.columns, args.rows)
        new = cells - seen
        seen |= cells
        print(f"{path}: {len(cells)} windows of an earlier map, {len(new)} not seen before")
    if not args.earlier and not args.draws:
        sys.exit("no draws and no earlier map")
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
    if args.def_path:
        report_content(seen, args.def_path, args.lef, args.columns, args.rows)


if __name__ == "__main__":
    main()
