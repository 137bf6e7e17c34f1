#!/usr/bin/env python3
"""Compare two setup path lists of flow/setup_paths.tcl, grouped by unit and path class."""

import argparse
import re
import statistics
import sys

FIELDS = ("rank", "slack", "arrival", "required", "start_arrival", "launch", "capture", "skew",
          "levels", "vt", "logic", "wire", "span", "hops", "start_cell", "end_cell", "start", "end", "cells")
NUMBERS = ("slack", "arrival", "required", "start_arrival", "logic", "wire", "span", "hops")
# a port has no clock pin of its own
CLOCKS = ("launch", "capture", "skew")


class ParseError(Exception):
    pass


def read_paths(name):
    paths = []
    with open(name) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                print(f"{name}: {line.lstrip('# ')}")
                continue
            words = line.split(" ")
            if words[0] != "PATH" or len(words) != len(FIELDS) + 1:
                raise ParseError(f"{name}:{number}: not a path line: {line[:80]!r}")
            path = {}
            for field, word in zip(FIELDS, words[1:]):
                key, separator, value = word.partition("=")
                if key != field or not separator or value == "":
                    raise ParseError(f"{name}:{number}: expected {field}=..., found {word[:60]!r}")
                path[key] = value
            try:
                path["rank"] = int(path["rank"])
                path["levels"] = int(path["levels"])
                for key in NUMBERS:
                    path[key] = float(path[key])
                for key in CLOCKS:
                    path[key] = None if path[key] == "-" else float(path[key])
            except ValueError as error:
                raise ParseError(f"{name}:{number}: {error}") from None
            flavours = path["vt"].split("/")
            if len(flavours) != 3 or not all(count.isdigit() for count in flavours):
                raise ParseError(f"{name}:{number}: vt is not SLVT/LVT/RVT counts: {path['vt']!r}")
            path["slvt"] = 100.0 * int(flavours[0]) / max(1, sum(int(count) for count in flavours))
            path["cells"] = path["cells"].split(",")
            paths.append(path)
    if not paths:
        raise ParseError(f"{name}: no path lines")
    return paths


def instance_of(pin):
    name = pin.lstrip("\\")
    if "/" in name:
        name = name.rsplit("/", 1)[0]
    return name


def unit_of(pin, cell):
    """Top-level instance of the RTL hierarchy, or the port's bus name."""
    name = instance_of(pin)
    if cell == "port":
        return "port " + re.sub(r"\[\d+\]$", "", name)
    first = re.split(r"[./]", name, 1)[0]
    if re.fullmatch(r"u_\w+", first):
        return first
    return "top"


def register_of(pin, cell):
    """Register or port name without bit indexes and the synthesis suffix."""
    name = instance_of(pin)
    if cell != "port":
        name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def start_kind(path):
    if path["start_cell"] == "port":
        return "input"
    if path["start_cell"].startswith("fakeram"):
        return "macro"
    return "reg"


def end_kind(path):
    pin = path["end"].rsplit("/", 1)[-1]
    if path["end_cell"] == "port":
        return "output"
    if path["end_cell"].startswith("fakeram"):
        return "macro"
    if path["end_cell"].startswith("ICG"):
        return "gate"
    if pin == "SI":
        return "scan"
    return "reg"


def path_class(path):
    return f"{start_kind(path)}-to-{end_kind(path)}"


def group_key(path, by):
    start = unit_of(path["start"], path["start_cell"])
    end = unit_of(path["end"], path["end_cell"])
    if by == "register":
        end = register_of(path["end"], path["end_cell"])
    return (start, end, path_class(path))


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def show(value, width=8, sign=True):
    if value is None:
        return "-".rjust(width)
    return (f"{value:+.1f}" if sign else f"{value:.1f}").rjust(width)


def data_delay(path):
    return path["arrival"] - path["start_arrival"]


def compare(before, after, by, threshold, limit):
    groups = {}
    for label, paths in (("before", before), ("after", after)):
        for path in paths:
            groups.setdefault(group_key(path, by), {"before": [], "after": []})[label].append(path)
    cutoff_before = max(path["slack"] for path in before)
    cutoff_after = max(path["slack"] for path in after)

    rows = []
    for key, sides in groups.items():
        worst = {}
        for label in ("before", "after"):
            slacks = [path["slack"] for path in sides[label]]
            worst[label] = min(slacks) if slacks else None
        # a group absent from one list has its worst slack beyond that list's last one
        if worst["before"] is None:
            loss, bound = cutoff_before - worst["after"], ">="
        elif worst["after"] is None:
            loss, bound = worst["before"] - cutoff_after, "<="
        else:
            loss, bound = worst["before"] - worst["after"], ""
        rows.append((key, sides, worst, loss, bound))
    rows.sort(key=lambda row: min(value for value in row[2].values() if value is not None))

    heading = f"{'start':<18} {'end':<34} {'class':<20} {'n':>4} {'n':>4} {'worst':>8} {'worst':>8} {'median':>8} {'median':>8} {'loss':>9}"
    print(heading)
    print(f"{'':<18} {'':<34} {'':<20} {'1st':>4} {'2nd':>4} {'1st':>8} {'2nd':>8} {'1st':>8} {'2nd':>8} {'':>9}")
    flagged = []
    for number, (key, sides, worst, loss, bound) in enumerate(rows):
        if limit and number >= limit:
            print(f"... {len(rows) - limit} more groups")
            break
        medians = {label: median(path["slack"] for path in sides[label]) for label in ("before", "after")}
        flag = loss > threshold and bound != "<="
        if flag:
            flagged.append((key, sides, worst, loss, bound))
        print(f"{key[0]:<18} {key[1][:34]:<34} {key[2]:<20} {len(sides['before']):>4} {len(sides['after']):>4} "
              f"{show(worst['before'])} {show(worst['after'])} {show(medians['before'])} {show(medians['after'])} "
              f"{(bound + format(loss, '.1f')).rjust(9)}{'  LOST' if flag else ''}")
    print(f"first list: {len(before)} endpoints, slack {min(p['slack'] for p in before):+.1f} to {cutoff_before:+.1f}; "
          f"second list: {len(after)} endpoints, slack {min(p['slack'] for p in after):+.1f} to {cutoff_after:+.1f}")
    return flagged


def composition_row(label, side, paths):
    if not paths:
        return f"{label:<60} {side:<6} {0:>4}"
    return (f"{label:<60} {side:<6} {len(paths):>4} {median(p['levels'] for p in paths):>6.1f} "
            f"{show(median(p['slvt'] for p in paths), 5, False)} "
            f"{show(median(p['logic'] for p in paths), 7, False)} {show(median(p['wire'] for p in paths), 6, False)} "
            f"{show(median(data_delay(p) for p in paths), 7, False)} {show(median(p['launch'] for p in paths), 7, False)} "
            f"{show(median(p['skew'] for p in paths), 6)} {show(median(p['span'] for p in paths), 6, False)} "
            f"{show(median(p['hops'] for p in paths), 6, False)}")


def changes(pairs):
    delta = {}
    for field in ("slack", "levels", "slvt", "logic", "wire", "skew", "hops"):
        delta[field] = median((a[field] - b[field]) if a[field] is not None and b[field] is not None else None
                              for b, a in pairs)
    return (f"slack {show(delta['slack'], 0)}, levels {show(delta['levels'], 0)}, SLVT share {show(delta['slvt'], 0)}%, "
            f"logic {show(delta['logic'], 0)}, wire {show(delta['wire'], 0)}, skew {show(delta['skew'], 0)}, "
            f"hops {show(delta['hops'], 0)} um")


def describe(tag, path):
    return (f"{'':<60} {tag} {path['start']} -> {path['end']} {path['slack']:+.1f} ps, {path['levels']} levels, "
            f"SLVT {path['slvt']:.0f}%, logic {path['logic']:.1f}, wire {path['wire']:.1f}, skew {show(path['skew'], 0)}, "
            f"span {path['span']:.1f} um, hops {path['hops']:.1f} um")


def composition(flagged, before, after):
    """Medians of each flagged group's paths, and the change at the endpoints that both lists hold."""
    print()
    print("Composition of the groups that lost more than the threshold (medians; SLVT share of the cells between "
          "start and end; skew is capture minus launch)")
    print(f"{'group':<60} {'list':<6} {'n':>4} {'levels':>6} {'SLVT%':>5} {'logic':>7} {'wire':>6} {'data':>7} "
          f"{'launch':>7} {'skew':>6} {'span':>6} {'hops':>6}")
    ends_before = {path["end"]: path for path in before}
    for key, sides, worst, loss, bound in flagged:
        label = " / ".join(key)[:60]
        for side in ("before", "after"):
            print(composition_row(label, side, sides[side]))
        common = [(ends_before[p["end"]], p) for p in sides["after"] if p["end"] in ends_before]
        if common:
            print(f"{'':<60} same   {len(common):>4} endpoints in both lists, median change: {changes(common)}")
        if sides["after"]:
            print(describe("worst second:", min(sides["after"], key=lambda p: p["slack"])))
        if sides["before"]:
            print(describe("worst first: ", min(sides["before"], key=lambda p: p["slack"])))

    print()
    common = [(ends_before[p["end"]], p) for p in after if p["end"] in ends_before]
    print(f"All lists: SLVT share of path cells {median(p['slvt'] for p in before):.1f}% first, "
          f"{median(p['slvt'] for p in after):.1f}% second (medians)")
    if common:
        print(f"All {len(common)} endpoints in both lists, median change: {changes(common)}")
        same_depth = [(b, a) for b, a in common if a["levels"] == b["levels"]]
        if same_depth:
            print(f"The {len(same_depth)} of them at the same depth, median change: {changes(same_depth)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="path list of the first layout")
    parser.add_argument("after", help="path list of the second layout")
    parser.add_argument("--by", choices=("unit", "register"), default="unit",
                        help="end group: the unit, or the register or port without bit indexes")
    parser.add_argument("--threshold", type=float, default=30.0, help="loss in ps that flags a group")
    parser.add_argument("--limit", type=int, default=0, help="most groups to print, 0 for all")
    arguments = parser.parse_args()

    try:
        before = read_paths(arguments.before)
        after = read_paths(arguments.after)
    except (OSError, ParseError) as error:
        print(f"setup_compare: {error}", file=sys.stderr)
        return 1

    flagged = compare(before, after, arguments.by, arguments.threshold, arguments.limit)
    if flagged:
        composition(flagged, before, after)
    return 0


if __name__ == "__main__":
    sys.exit(main())
