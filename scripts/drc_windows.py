#!/usr/bin/env python3
"""Count the die windows that the sign-off's DRC runs covered."""

import argparse
import glob
import json
import math
import os
import re
import statistics
import sys

import klayout.db as db


def window_of(path, columns, rows, width, height):
    """Return the column and row of the window that a clipped GDS holds.

    The die is cut into equal windows of about the pitch. A clip keeps whole
    wires that cross its edge, so the window is found from the median centre
    of the small shapes, which lie inside it.
    """
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() < 1.0 and box.height() < 1.0:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if not xs:
        raise ValueError(f"{path}: no small shapes")
    column = int(statistics.median(xs) / (width / columns))
    row = int(statistics.median(ys) / (height / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f"{path}: window centre outside the die")
    return column, row


def net_windows(def_path, names, columns, rows, width, height):
    """Return the windows that the routed wires of some nets cross."""
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    found = {}
    for statement in body.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1).replace("\\", "") not in names:
            continue
        windows = found.setdefault(head.group(1).replace("\\", ""), set())
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", part):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for index, (x, y) in enumerate(points):
                x2, y2 = points[index + 1] if index + 1 < len(points) else (x, y)
                low_x, high_x = sorted((x / units, x2 / units))
                low_y, high_y = sorted((y / units, y2 / units))
                for column in range(int(low_x / (width / columns)), int(high_x / (width / columns)) + 1):
                    for row in range(int(low_y / (height / rows)), int(high_y / (height / rows)) + 1):
                        windows.add((column, row))
    missing = sorted(set(names) - set(found))
    if missing:
        sys.exit(f"{def_path}: no routed wires for {len(missing)} nets, such as {missing[:5]}")
    return set().union(*found.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with a drc/ folder")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pitch", type=float, default=10.0, help="window size in um")
    parser.add_argument("--def", dest="def_path", help="routed layout whose changed nets the draws must cover")
    parser.add_argument("--patch", help="an ECO's record, whose nets_to_route are the changed nets")
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / args.pitch)
    rows = math.ceil(args.die[1] / args.pitch)
    covered = set()
    for run in args.runs:
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not paths:
            sys.exit(f"{run}: no window GDS in drc/")
        windows = {window_of(path, columns, rows, *args.die) for path in paths}
        if len(windows) != len(paths):
            sys.exit(f"{run}: {len(paths)} window files map to {len(windows)} windows")
        new = windows - covered
        covered |= windows
        print(f"{run}: {len(windows)} windows, {len(new)} not covered before, {len(covered)} in all")
    print(f"covered {len(covered)} of {columns * rows} windows")

    # The windows that the changed nets' wires cross must all be covered
    if args.patch:
        with open(args.patch) as handle:
            names = set(json.load(handle)["nets_to_route"])
        targets = net_windows(args.def_path, names, columns, rows, *args.die)
        left = sorted(targets - covered)
        print(f"changed nets: {len(names)}, crossing {len(targets)} windows, {len(targets) - len(left)} of them covered")
        if left:
            print(f"not covered: {' '.join(f'{column},{row}' for column, row in left)}")
            sys.exit(1)


if __name__ == "__main__":
    main()
