#!/usr/bin/env python3
"""Standard-cell outputs without a load."""

import argparse
import re
import sys
from collections import Counter

from layout import is_filler, is_tap
from netlist import ASSIGN, CONNECTION, DECLARATION, STATEMENT_START, Netlist, NetlistError

SHOWN = 8
SPARE = re.compile(r"spare_g\d+_")
CONNECTIONS = rf"(?:{CONNECTION.pattern}(?:\s*,\s*{CONNECTION.pattern})*)?"
INSTANCE = re.compile(rf"{STATEMENT_START.pattern}\s*{CONNECTIONS}\s*\)\s*$", re.S)


def read_pins(paths):
    """Return each cell's class and the direction of each of its pins."""
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    cells[macro] = {"class": None, "pins": {}}
                elif macro and pin is None and words[0] == "CLASS":
                    cells[macro]["class"] = words[1]
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin] = words[1]
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif macro and pin is None and words[:2] == ["END", macro]:
                    macro = None
    if not cells:
        raise NetlistError("no cells in the LEF files")
    return cells


def first_unread(path):
    """Return the first text of the netlist that the reader would pass over."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.fullmatch(r"\s*module\s+\S+\s*\(.*?\);(.*?)\bendmodule\s*", text, re.S)
    if not module:
        return "text outside the module"
    for statement in module.group(1).split(";"):
        if statement.strip() and not any(form.match(statement) for form in (DECLARATION, ASSIGN, INSTANCE)):
            return "statement not understood: " + " ".join(statement.split())[:120]
    return None


def bits(cell, pin, net):
    """Split a bus connection into one (pin, net) pair a bit, MSB first."""
    if pin in cell["pins"]:
        return [(pin, net)]
    width = sum(1 for name in cell["pins"] if name.startswith(pin + "["))
    if not width:
        return [(pin, net)]
    names = [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]
    if net.startswith("{") and net.endswith("}"):
        nets = net[1:-1].split(",")
    else:
        nets = [f"{net}[{bit}]" for bit in range(width - 1, -1, -1)]
    if len(nets) != width:
        raise NetlistError(f"{len(nets)} nets on the {width}-bit pin {pin}")
    return list(zip(names, nets))


def main():
    parser = argparse.ArgumentParser(description="Standard-cell output pins whose net has no load.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        cells = read_pins(args.lef)
        print(f"Reading {args.netlist}")
        netlist = Netlist(args.netlist)
        unread = first_unread(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"FAIL  loadless outputs: {error}")
        return 1
    if unread:
        print(f"FAIL  loadless outputs: {unread}")
        return 1

    # Collect the loads of every net, ports and assigns included
    loads = Counter()
    problems = []
    for name, (master, pins) in netlist.instances.items():
        if master not in cells:
            problems.append(f"instance {name} of {master}, a cell that no LEF file holds")
            continue
        try:
            pins = dict(pair for pin, net in pins.items() for pair in bits(cells[master], pin, net))
        except NetlistError as error:
            problems.append(f"{name}: {error}")
            continue
        netlist.instances[name] = (master, pins)
        for pin, net in pins.items():
            direction = cells[master]["pins"].get(pin)
            if direction is None:
                problems.append(f"pin {pin} of {name}, which {master} does not have")
            elif direction != "OUTPUT":
                loads[net] += 1
    if problems:
        print(f"FAIL  loadless outputs: {len(problems)} connections not understood, first {problems[0]}")
        return 1
    used = {port for port, kind in netlist.ports.items() if kind != "input"}
    changed = True
    while changed:
        changed = False
        for target, source in netlist.assigns:
            if source not in used and (target in used or loads[target]):
                used.add(source)
                changed = True

    # Check every output pin of every standard cell but taps, fill, decaps
    # and spare cells, which are known by name alone. A cell fails when no
    # output of it has a load. A second output left unused, such as the carry
    # of a full adder that synthesis uses for its sum alone, is listed but
    # passes, since the cell serves the function through its other output.
    checked = 0
    found = []
    spares = 0
    for name, (master, pins) in netlist.instances.items():
        if cells[master]["class"] != "CORE" or is_filler(master) or is_tap(master):
            continue
        if SPARE.match(name):
            spares += 1
            continue
        outputs = [pin for pin, direction in cells[master]["pins"].items() if direction == "OUTPUT"]
        idle = []
        for pin in outputs:
            checked += 1
            net = pins.get(pin)
            if net is None:
                idle.append((pin, "unconnected"))
            elif not loads[net] and net not in used:
                idle.append((pin, f"net {net} has no load"))
        dead = len(idle) == len(outputs)
        found.extend((master, name, pin, reason, dead) for pin, reason in idle)
    if not checked:
        print("FAIL  loadless outputs: no standard-cell outputs found")
        return 1
    print(f"Left out {spares} spare cells (spare_gNN_*), whose outputs are open by design "
          f"(specification, Floorplan, spare cells)")

    # Report by cell and pin
    for dead, title in ((True, "Cells with no output in use"), (False, "Unused outputs of cells in use")):
        group = [entry for entry in found if entry[4] == dead]
        if not group:
            continue
        unconnected = Counter((master, pin) for master, _, pin, reason, _ in group if reason == "unconnected")
        print(f"{title}:")
        print(f"  {'cell':<28} {'pin':<5} {'count':>6} {'unconnected':>12}")
        first = {}
        for master, name, pin, reason, _ in group:
            first.setdefault((master, pin), (name, reason))
        for (master, pin), count in Counter((master, pin) for master, _, pin, _, _ in group).most_common():
            print(f"  {master:<28} {pin:<5} {count:>6} {unconnected[(master, pin)]:>12}")
        for (master, pin), (name, reason) in list(first.items())[:SHOWN]:
            print(f"  {name} ({master}) {pin}: {reason}")
    dead = sorted({name for _, name, _, _, is_dead in found if is_dead})
    spare = sum(1 for entry in found if not entry[4])
    verdict = "FAIL" if dead else "PASS"
    print(f"{verdict}  loadless outputs: {len(dead)} cells with no output in use; {spare} unused outputs "
          f"of cells in use; {checked} standard-cell output pins in {len(netlist.instances)} instances")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
