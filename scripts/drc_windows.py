#!/usr/bin/env python3
"""Count the die windows that the sign-off's DRC runs covered."""

import argparse
import glob
import math
import os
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with a drc/ folder")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pitch", type=float, default=10.0, help="window size in um")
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


if __name__ == "__main__":
    main()
