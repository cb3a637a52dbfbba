#!/usr/bin/env python3
"""Mask comparison of two GDS files"""

import argparse
import re
import sys
import time

import klayout.db as db


def layer_names(technology):
    """GDS layer and datatype to name, from the layer map of a KLayout technology."""
    with open(technology) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"{technology}: no layer map")
    return names


def instances(cell):
    """The top cell's placements, keyed by child name and transformation (and
    array steps), each with its box."""
    found = {}
    for instance in cell.each_inst():
        key = (instance.cell.name, str(instance.cplx_trans))
        if instance.is_regular_array():
            key += (instance.na, instance.nb, str(instance.a), str(instance.b))
        found.setdefault(key, []).append(instance.bbox())
    return found


def cell_signature(layout, cell, keys):
    """The shapes of a cell and all below it, by layer, as sorted strings."""
    signature = []
    for key, index in keys.items():
        region = db.Region(cell.begin_shapes_rec(index))
        signature.append((key, region.count(), region.area(), str(region.bbox())))
    return signature


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the start layout")
    parser.add_argument("after", help="GDS of the revision")
    parser.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--may-change", nargs="+", required=True, help="names of the layers that the change may use")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = layer_names(args.technology)
    print(f"Reading {args.before} and {args.after}", flush=True)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"{path}: {len(layout.top_cells())} top cells")
        layouts.append(layout)
    before, after = layouts
    if before.dbu != after.dbu:
        sys.exit(f"database units differ: {before.dbu} and {after.dbu}")
    indexes = [{(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
               for layout in layouts]
    keys = sorted(set(indexes[0]) | set(indexes[1]))
    for layout, index in zip(layouts, indexes):
        for key in keys:
            if key not in index:
                index[key] = layout.layer(key[0], key[1])

    # Child cells: the same name must hold the same shapes in both
    start = time.time()
    tops = {before.top_cell().name, after.top_cell().name}
    children = sorted(({cell.name for cell in before.each_cell()} | {cell.name for cell in after.each_cell()}) - tops)
    differing_cells = []
    for name in children:
        cells = [layout.cell(name) for layout in layouts]
        if None in cells:
            continue
        if cell_signature(before, cells[0], indexes[0]) != cell_signature(after, cells[1], indexes[1]):
            differing_cells.append(name)
    print(f"{len(children)} cells below the top, {len(differing_cells)} of them drawn differently: "
          f"{' '.join(differing_cells) or 'none'} ({time.time() - start:.0f} s)", flush=True)

    # Top-level placements: cells and vias added or removed
    placements = [instances(layout.top_cell()) for layout in layouts]
    added = [key for key in placements[1] if len(placements[1][key]) > len(placements[0].get(key, []))]
    removed = [key for key in placements[0] if len(placements[0][key]) > len(placements[1].get(key, []))]
    print(f"Top placements: {sum(len(v) for v in placements[0].values())} and "
          f"{sum(len(v) for v in placements[1].values())}, {len(added)} added and {len(removed)} removed, "
          f"cells named {' '.join(sorted({key[0] for key in added + removed})) or 'none'}", flush=True)

    # The boxes where anything differs: changed placements and the XOR of
    # the top cell's own shapes on each layer
    boxes = db.Region()
    for key in added:
        for box in placements[1][key]:
            boxes.insert(box)
    for key in removed:
        for box in placements[0][key]:
            boxes.insert(box)
    for key in keys:
        own = [db.Region(layout.top_cell().shapes(index[key])) for layout, index in zip(layouts, indexes)]
        boxes += (own[0] ^ own[1]).extents()

    # A child drawn differently (the router's vias stand in one cell each)
    # adds its changed shapes where it is placed
    for name in differing_cells:
        cells = [layout.cell(name) for layout in layouts]
        for key in keys:
            shapes = [db.Region(cell.begin_shapes_rec(index[key])) if cell else db.Region()
                      for cell, index in zip(cells, indexes)]
            changed = (shapes[0] ^ shapes[1]).extents()
            if changed.is_empty():
                continue
            for trans_key in [item for item in placements[1] if item[0] == name] + \
                    [item for item in placements[0] if item[0] == name]:
                trans = db.ICplxTrans.from_s(trans_key[1])
                boxes += changed.transformed(trans)
    boxes = boxes.sized(10).merged()
    print(f"Differences lie in {boxes.count()} areas of {boxes.area() * before.dbu ** 2:.1f} um2 "
          f"({time.time() - start:.0f} s)", flush=True)

    # Compare every layer's drawn mask, flattened inside those areas
    rows = []
    for key in keys:
        regions = []
        for layout, index in zip(layouts, indexes):
            region = db.Region()
            for box in boxes.each():
                region += db.Region(layout.top_cell().begin_shapes_rec_touching(index[key], box.bbox()))
            regions.append(region.merged() & boxes)
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu ** 2
        name = names.get(key, f"{key[0]}/{key[1]}")
        rows.append((name, key, difference.count(), area))
        print(f"  {name:<10} {key[0]:>3}/{key[1]:<3} XOR {difference.count():>5} polygons, {area:.4f} um2", flush=True)

    # Judge: only the named layers may differ
    changed = [row for row in rows if row[2]]
    forbidden = [row for row in rows if row[2] and row[0] not in args.may_change]
    with open(args.report, "w") as report:
        report.write(f"cells below the top: {len(children)}, drawn differently: "
                     f"{' '.join(differing_cells) or 'none'}\n")
        report.write(f"top placements added: {len(added)}, removed: {len(removed)}\n")
        report.write(f"{'layer':<10} {'gds':>7} {'xor':>6} {'xor um2':>10}\n")
        for name, key, count, area in rows:
            report.write(f"{name:<10} {key[0]:>3}/{key[1]:<3} {count:>6} {area:>10.4f}\n")
        report.write(f"changed: {' '.join(row[0] for row in changed) or 'none'}\n")
    print(f"Layers that differ: {' '.join(row[0] for row in changed) or 'none'}")
    if forbidden:
        print(f"FAIL  masks: {len(forbidden)} layers outside {' '.join(args.may_change)} differ: "
              f"{' '.join(row[0] for row in forbidden)}")
        return 1
    print(f"PASS  masks: {len(changed)} of {len(rows)} layers differ, all among {' '.join(args.may_change)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
