#!/usr/bin/env python3
"""Sorter extent and the sorter nets that a macro separates."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "own"))

from layout import Def, Lef, LayoutError  # noqa: E402
from netlist import is_output  # noqa: E402
from wirelength import pin_position, sorter_cells  # noqa: E402

MACROS = ("fakeram7_256x256", "fakeram7_64x256", "fakeregfile_64x64")
STACK_GAP = 0.5


def placed_box(layout, lef, name, master, x, y, orient):
    if x is None:
        raise LayoutError(f"instance {name} is not placed")
    if master not in lef.sizes:
        raise LayoutError(f"no LEF size for {master}")
    width, height = lef.sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = layout.microns(x), layout.microns(y)
    return (left, bottom, left + width, bottom + height)


def macro_boxes(layout, lef):
    return {component[0]: placed_box(layout, lef, *component)
            for component in layout.components if component[1] in MACROS}


def obstacles(boxes):
    """Join macros stacked closer than STACK_GAP into one obstacle.

    The banks of a KV column, and the two query RAMs, stand a few tracks
    apart with no route between them. Judged bank by bank, a lane that
    crosses a column beside the join would lie outside either bank's span.
    """
    groups = [([name], box) for name, box in sorted(boxes.items())]
    joined = True
    while joined:
        joined = False
        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                a, b = groups[first][1], groups[second][1]
                column = (abs(a[0] - b[0]) < 0.01 and abs(a[2] - b[2]) < 0.01
                          and (0 <= b[1] - a[3] < STACK_GAP or 0 <= a[1] - b[3] < STACK_GAP))
                row = (abs(a[1] - b[1]) < 0.01 and abs(a[3] - b[3]) < 0.01
                       and (0 <= b[0] - a[2] < STACK_GAP or 0 <= a[0] - b[2] < STACK_GAP))
                if column or row:
                    union = (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))
                    groups[first] = (groups[first][0] + groups[second][0], union)
                    del groups[second]
                    joined = True
                    break
            if joined:
                break
    return {" and ".join(names): box for names, box in groups}


def separates(box, points):
    """Return whether the macro stands between two of the points.

    Two pins are separated when they lie on opposite sides of the macro and
    both within its span the other way, so that every shortest route between
    them would cross it.
    """
    left, bottom, right, top = box
    west = any(x <= left and bottom <= y <= top for x, y in points)
    east = any(x >= right and bottom <= y <= top for x, y in points)
    south = any(y <= bottom and left <= x <= right for x, y in points)
    north = any(y >= top and left <= x <= right for x, y in points)
    return (west and east) or (south and north)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed layout")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    # Read the layout
    try:
        lef = Lef(args.lef)
        print(f"Reading {args.def_path}")
        layout = Def(args.def_path, sections=("COMPONENTS", "PINS", "NETS"))
    except (OSError, LayoutError, IndexError, ValueError) as error:
        print(f"FAIL  sorter spread: {error}")
        return 1
    masters = {name: master for name, master, *_ in layout.components}
    places = {name: (x, y, orient) for name, _, x, y, orient in layout.components}
    try:
        boxes = macro_boxes(layout, lef)
    except LayoutError as error:
        print(f"FAIL  sorter spread: {error}")
        return 1
    if len(boxes) != 7:
        print(f"FAIL  sorter spread: found {len(boxes)} macros, expected 7")
        return 1

    # Find the sorter's cells and the nets that they drive
    members = sorter_cells(layout, masters)
    if not members:
        print("FAIL  sorter spread: no sorter cells found")
        return 1
    nets = [name for name, net in layout.nets.items()
            if net["use"] in ("SIGNAL", None) and len(net["pins"]) >= 2
            and any(instance in members and is_output(masters[instance], pin) for instance, pin in net["pins"])]

    # Report the extent of the sorter's cells, and the spread of their centres
    try:
        extents = [placed_box(layout, lef, name, masters[name], *places[name]) for name in members]
    except LayoutError as error:
        print(f"FAIL  sorter spread: {error}")
        return 1
    xs = [(left + right) / 2.0 for left, _, right, _ in extents]
    ys = [(bottom + top) / 2.0 for _, bottom, _, top in extents]
    print(f"Sorter cells: {len(members)}, sorter nets: {len(nets)}")
    print(f"Sorter bounding box: ({min(b[0] for b in extents):.1f}, {min(b[1] for b in extents):.1f}) "
          f"to ({max(b[2] for b in extents):.1f}, {max(b[3] for b in extents):.1f}) um")
    print(f"Sorter box of the middle 90% of cell centres in each direction: "
          f"({percentile(xs, 0.05):.1f}, {percentile(ys, 0.05):.1f}) "
          f"to ({percentile(xs, 0.95):.1f}, {percentile(ys, 0.95):.1f}) um")

    # Count the nets with pins on two sides of a macro or a stack of them
    blocks = obstacles(boxes)
    try:
        separated = {}
        for name in nets:
            points = [pin_position(layout, lef, masters, places, instance, pin)
                      for instance, pin in layout.nets[name]["pins"]]
            for macro, box in blocks.items():
                if separates(box, points):
                    separated.setdefault(macro, []).append(name)
    except LayoutError as error:
        print(f"FAIL  sorter spread: {error}")
        return 1
    crossing = sorted({name for names in separated.values() for name in names})
    for macro, names in sorted(separated.items()):
        print(f"  {macro}: {len(names)} nets, for example {', '.join(names[:3])}")
    print(f"Sorter nets with pins on two sides of a macro: {len(crossing)} of {len(nets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
