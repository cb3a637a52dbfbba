#!/usr/bin/env python3
"""Sorter wirelength against the Steiner length."""

import argparse
import sys
from collections import Counter

from layout import Def, Lef, LayoutError, transform
from netlist import is_output, is_sequential

LIMIT = 1.3
PREFIX = "u_sorter."
EXACT_PINS = 9
NEIGHBOURS = 6
WORST = 20


def sorter_cells(layout, masters):
    """Return the sorter's registers and the gates whose every load lies in the sorter.

    The netlist is flat and only registers keep their module's name, so the
    sorter's gates are found as the fan-in cones of its registers. A gate
    that also feeds other units (a reset buffer of several units, say) stays
    outside.
    """
    loads = {}
    driver_of = {}
    inputs = {}
    for name, net in layout.nets.items():
        if net["use"] in ("POWER", "GROUND", "CLOCK"):
            continue
        drivers = [instance for instance, pin in net["pins"]
                   if instance in masters and is_output(masters[instance], pin)]
        sinks = [(instance, pin) for instance, pin in net["pins"]
                 if instance in masters and not is_output(masters[instance], pin)]
        for instance in drivers:
            loads.setdefault(instance, set()).update(sink for sink, _ in sinks)
            driver_of[name] = instance
        for instance, pin in sinks:
            inputs.setdefault(instance, []).append((pin, name))

    members = {name for name, master in masters.items()
               if name.startswith(PREFIX) and is_sequential(master)}
    work = list(members)
    while work:
        instance = work.pop()
        for pin, net in inputs.get(instance, []):
            # Follow data inputs only, never clocks or the scan path
            if pin in ("CLK", "SE", "SI"):
                continue
            source = driver_of.get(net)
            if source is None or source in members or is_sequential(masters[source]):
                continue
            if loads.get(source) and loads[source] <= members:
                members.add(source)
                work.append(source)
    return members


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mst_length(points):
    """Rectilinear minimum spanning tree length (Prim)."""
    if len(points) < 2:
        return 0.0
    best = [distance(points[0], point) for point in points]
    done = [False] * len(points)
    done[0] = True
    total = 0.0
    for _ in range(len(points) - 1):
        index = min((i for i in range(len(points)) if not done[i]), key=best.__getitem__)
        done[index] = True
        total += best[index]
        for other in range(len(points)):
            if not done[other]:
                step = distance(points[index], points[other])
                if step < best[other]:
                    best[other] = step
    return total


def steiner_length(points):
    """Rectilinear Steiner tree length by iterated 1-Steiner.

    Candidates are the Hanan grid points, all of them for nets of up to
    EXACT_PINS pins, and for larger nets those formed by a pin and one of its
    nearest neighbours. Each round adds the candidate that shortens the
    spanning tree most, until none does.
    """
    points = sorted(set(points))
    if len(points) <= 1:
        return 0.0
    if len(points) <= 3:
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))
    if len(points) <= EXACT_PINS:
        candidates = {(a[0], b[1]) for a in points for b in points}
    else:
        candidates = set()
        for a in points:
            nearest = sorted(points, key=lambda b: distance(a, b))[1:NEIGHBOURS + 1]
            for b in nearest:
                candidates.add((a[0], b[1]))
                candidates.add((b[0], a[1]))
    candidates -= set(points)
    tree = list(points)
    length = mst_length(tree)
    while candidates:
        best_gain, best_point = 0.0, None
        for point in candidates:
            gain = length - mst_length(tree + [point])
            if gain > best_gain + 1e-9:
                best_gain, best_point = gain, point
        if best_point is None:
            break
        tree.append(best_point)
        candidates.discard(best_point)
        length -= best_gain
    return length


def pin_position(layout, lef, masters, places, instance, pin):
    if instance == "PIN":
        position = layout.pins.get(pin)
        if position is None:
            raise LayoutError(f"port {pin} is not placed")
        return layout.microns(position[0]), layout.microns(position[1])
    master = masters[instance]
    x, y, orient = places[instance]
    if x is None:
        raise LayoutError(f"instance {instance} is not placed")
    if (master, pin) not in lef.pins or master not in lef.sizes:
        raise LayoutError(f"no LEF pin {pin} for {master}")
    offset = transform(lef.pins[(master, pin)], lef.sizes[master], orient)
    return layout.microns(x) + offset[0], layout.microns(y) + offset[1]


def write_table(path, rows, layout):
    """One line a sorter net: name, ratio, routed and Steiner um, over (1 or 0), then its pins as instance and pin."""
    with open(path, "w") as table:
        for name, _, length, steiner in rows:
            ratio = length / steiner if steiner > 0.0 else 0.0
            over = 1 if steiner > 0.0 and length > LIMIT * steiner else 0
            pins = " ".join(f"{instance} {pin}" for instance, pin in layout.nets[name]["pins"])
            table.write(f"{name} {ratio:.4f} {length:.3f} {steiner:.3f} {over} {pins}\n")


def main():
    parser = argparse.ArgumentParser(description="Routed length of the sorter's nets against their Steiner length.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--table", help="also write each sorter net's ratio, lengths and pins to this file")
    parser.add_argument("--reference", help="an earlier routed layout; no sorter net may be longer than in it")
    args = parser.parse_args()

    try:
        lef = Lef(args.lef)
        print(f"Reading {args.def_path}")
        layout = Def(args.def_path, sections=("COMPONENTS", "PINS", "NETS"))
    except (OSError, LayoutError, IndexError, ValueError) as error:
        print(f"FAIL  sorter wirelength: {error}")
        return 1
    masters = {name: master for name, master, *_ in layout.components}
    places = {name: (x, y, orient) for name, _, x, y, orient in layout.components}

    # Find the sorter's nets: signal nets driven by one of its cells
    members = sorter_cells(layout, masters)
    registers = sum(1 for name in members if is_sequential(masters[name]))
    print(f"Sorter cells: {registers} registers and {len(members) - registers} gates")
    nets = []
    for name, net in layout.nets.items():
        if net["use"] not in ("SIGNAL", None) or len(net["pins"]) < 2:
            continue
        if any(instance in members and is_output(masters[instance], pin) for instance, pin in net["pins"]):
            nets.append(name)
    if not nets:
        print("FAIL  sorter wirelength: no sorter nets found")
        return 1
    routed = [name for name in nets if layout.nets[name]["length"]]
    print(f"Sorter nets: {len(nets)}, with routed wires: {len(routed)}")
    sizes = Counter(min(len(layout.nets[name]["pins"]), 20) for name in nets)
    print("Pins a net: " + ", ".join(f"{size if size < 20 else '20+'}: {count}" for size, count in sorted(sizes.items())))
    if len(routed) < len(nets):
        print(f"FAIL  sorter wirelength: {len(nets) - len(routed)} of {len(nets)} sorter nets have no routed wires; "
              f"this check needs the routed layout")
        return 1

    # Compare each net's routed length with its Steiner length
    print(f"Estimating Steiner lengths of {len(nets)} nets")
    rows = []
    try:
        for count, name in enumerate(nets, 1):
            net = layout.nets[name]
            points = [pin_position(layout, lef, masters, places, instance, pin) for instance, pin in net["pins"]]
            rows.append((name, len(points), layout.microns(net["length"]), steiner_length(points)))
            if count % 2000 == 0:
                print(f"  {count} nets")
    except LayoutError as error:
        print(f"FAIL  sorter wirelength: {error}")
        return 1
    if args.table:
        write_table(args.table, rows, layout)
    total_routed = sum(row[2] for row in rows)
    total_steiner = sum(row[3] for row in rows)
    if total_steiner <= 0.0:
        print("FAIL  sorter wirelength: the Steiner length is zero")
        return 1

    # Every sorter net must lie within the limit on its own; the aggregate
    # is printed beside it
    over = [row for row in rows if row[3] > 0.0 and row[2] > LIMIT * row[3]]
    worst = sorted((row for row in rows if row[3] > 0.0), key=lambda row: row[2] / row[3], reverse=True)
    print(f"Worst nets, short ones included:")
    print(f"  {'net':<48} {'pins':>4} {'routed um':>10} {'Steiner um':>10} {'ratio':>6}")
    for name, pins, length, steiner in worst[:max(WORST, min(len(over), 60))]:
        print(f"  {name:<48} {pins:>4} {length:>10.2f} {steiner:>10.2f} {length / steiner:>6.2f}")
    zero = sum(1 for row in rows if row[3] <= 0.0)
    if zero:
        print(f"{zero} nets have all their pins at one point and are not judged on their own")
    ratio = total_routed / total_steiner
    worst_ratio = worst[0][2] / worst[0][3] if worst else 0.0
    verdict = "PASS" if not over else "FAIL"
    print(f"{verdict}  sorter wirelength: {len(over)} of {len(rows)} sorter nets above {LIMIT} times their Steiner "
          f"length (worst {worst_ratio:.2f}); aggregate {total_routed:.0f} um routed against {total_steiner:.0f} um "
          f"Steiner, ratio {ratio:.3f}")
    if args.reference and not compare_reference(args.reference, rows):
        verdict = "FAIL"
    return 0 if verdict == "PASS" else 1


def compare_reference(path, rows):
    """Compare each sorter net's routed length with an earlier layout's."""
    print(f"Reading the reference {path}")
    try:
        reference = Def(path, sections=("NETS",))
    except (OSError, LayoutError, IndexError, ValueError) as error:
        print(f"FAIL  sorter nets against the reference: {error}")
        return False
    missing = [row[0] for row in rows if row[0] not in reference.nets or not reference.nets[row[0]]["length"]]
    if missing:
        print(f"FAIL  sorter nets against the reference: {len(missing)} nets are not routed there, first {missing[0]}")
        return False
    longer = []
    changed = 0
    for name, _, length, _ in rows:
        before = reference.microns(reference.nets[name]["length"])
        if abs(length - before) > 0.0005:
            changed += 1
        if length > before + 0.0005:
            longer.append((name, before, length))
    for name, before, length in longer[:WORST]:
        print(f"  {name:<48} {before:>10.2f} -> {length:.2f} um")
    verdict = "PASS" if not longer else "FAIL"
    print(f"{verdict}  sorter nets against the reference: {len(longer)} of {len(rows)} longer than in {path}, "
          f"{changed} of another length")
    return not longer


if __name__ == "__main__":
    sys.exit(main())
