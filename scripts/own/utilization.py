#!/usr/bin/env python3
"""Core utilization against the floorplan target."""

import argparse
import sys

from layout import Def, Lef, LayoutError, is_filler

TARGET = 46.0
TOLERANCE = 2.0


def utilization(layout, lef):
    """Return the utilization, the core area and the core box from the rows."""
    if not layout.rows:
        raise LayoutError(f"{layout.path}: no rows")
    boxes = []
    for words in layout.rows:
        # ROW name site x y orient DO count BY 1 STEP step 0
        site, x, y, count, step = words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])
        if site not in lef.sites:
            raise LayoutError(f"{layout.path}: no LEF size for site {site}")
        boxes.append((x, y, x + count * step, y + round(lef.sites[site][1] * layout.dbu)))
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core = (box[2] - box[0]) * (box[3] - box[1]) / layout.dbu ** 2

    # Count standard cells, taps and macros, as the floorplan check does, and
    # leave out fill and decap, which only a final layout has
    area = 0.0
    fill = 0
    for name, master, x, y, orient in layout.components:
        if is_filler(master):
            fill += 1
            continue
        if master not in lef.sizes:
            raise LayoutError(f"{layout.path}: no LEF size for {master} ({name})")
        width, height = lef.sizes[master]
        area += width * height
    return 100.0 * area / core, core, box, fill


def main():
    parser = argparse.ArgumentParser(description="Utilization of a layout and of its floorplan.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final layout")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        lef = Lef(args.lef)
        print(f"Reading {args.floorplan}")
        floorplan = Def(args.floorplan)
        at_floorplan, floorplan_core, floorplan_box, _ = utilization(floorplan, lef)
        print(f"Reading {args.def_path}")
        layout = Def(args.def_path)
        final, core, box, fill = utilization(layout, lef)
    except (OSError, LayoutError, IndexError, ValueError) as error:
        print(f"FAIL  utilization: {error}")
        return 1

    width, height = (box[2] - box[0]) / layout.dbu, (box[3] - box[1]) / layout.dbu
    print(f"Core: {width:.3f} x {height:.3f} um, {core:.1f} um2"
          f"{f', {fill} fill and decap cells left out' if fill else ''}")
    print(f"Utilization at the floorplan: {at_floorplan:.2f}%")
    print(f"Utilization of {args.def_path}: {final:.2f}% ({final - at_floorplan:+.2f} points since the floorplan)")
    failures = []
    if abs(at_floorplan - TARGET) > TOLERANCE:
        failures.append(f"the floorplan is at {at_floorplan:.2f}%, not {TARGET:.0f}% +- {TOLERANCE:.0f}")
    if box != floorplan_box:
        failures.append("the core differs from the floorplan's")
    if failures:
        print(f"FAIL  utilization: {'; '.join(failures)}")
        return 1
    print(f"PASS  utilization: {final:.1f}% of the core in cells and macros, from {at_floorplan:.1f}% at the "
          f"floorplan (target {TARGET:.0f}% +- {TOLERANCE:.0f}), core unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
