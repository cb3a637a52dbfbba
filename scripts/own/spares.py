#!/usr/bin/env python3
"""Spare-cell groups of the final layout."""

import argparse
import json
import re
import sys
import time
from collections import Counter

from layout import CONNECTION, PLACEMENT, Def, Lef, LayoutError, is_filler, is_tap, unescape
from loadless import read_pins
from netlist import NetlistError

SPARE_NAME = re.compile(r"spare_g(\d{2,})_(\w+)$")
SETTINGS = ("SPARE_CELLS", "SPARE_TIE_HIGH", "SPARE_TIE_LOW", "SPARE_HIGH_KINDS", "SPARE_REACH_LIMIT",
            "SPARE_CLOCK")
SPREAD_LIMIT = 10.0
CLOCK_CELLS = ("BUF", "INV", "ICG")
SHOWN = 5


class SpareError(Exception):
    pass


class Layout(Def):
    """DEF reader that keeps each net's pins and each instance's placement status, and passes over wires."""

    def _read_components(self, entries):
        entries = list(entries)
        super()._read_components(entries)
        self.status = {}
        for statement in entries:
            place = PLACEMENT.search(statement)
            self.status[unescape(statement.split()[1])] = place.group(1) if place else None

    def _read_nets(self, entries):
        for statement in entries:
            words = statement.split(None, 2)
            if len(words) < 2 or words[0] != "-":
                raise LayoutError(f"{self.path}: net not understood: {statement[:100]}")
            head = re.split(r" \+ |;", statement, 1)[0]
            self.nets[unescape(words[1])] = {
                "pins": [(unescape(instance), unescape(pin)) for instance, pin in CONNECTION.findall(head)]}


class Checker:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed += 1


def read_settings(path):
    """Return the make variables of a settings file, continuation lines joined."""
    settings = {}
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*([^#]*)", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def spare_settings(path, cells):
    """Return the group content as member name to cell, the high kinds, the reach limit and the clock port."""
    settings = read_settings(path)
    missing = [name for name in SETTINGS if not settings.get(name)]
    if missing:
        raise SpareError(f"{path} does not set {', '.join(missing)}")
    unresolved = [name for name in SETTINGS if "$" in settings[name]]
    if unresolved:
        raise SpareError(f"{', '.join(unresolved)} in {path} refer to other variables")
    content = {"tiehi": settings["SPARE_TIE_HIGH"], "tielo": settings["SPARE_TIE_LOW"]}
    kinds = []
    for entry in settings["SPARE_CELLS"].split():
        parts = entry.split(":")
        if len(parts) != 3 or not re.fullmatch(r"[a-z]\w*", parts[0]) or not parts[2].isdigit() \
                or int(parts[2]) < 1:
            raise SpareError(f"SPARE_CELLS entry {entry} is not kind:cell:count")
        kind, cell, count = parts[0], parts[1], int(parts[2])
        if kind in kinds or kind in ("tiehi", "tielo"):
            raise SpareError(f"SPARE_CELLS names the kind {kind} twice or as a tie")
        kinds.append(kind)
        content.update({f"{kind}_{index}": cell for index in range(count)})
    unknown = sorted({cell for cell in content.values() if cell not in cells})
    if unknown:
        raise SpareError(f"spare cells that no LEF file holds: {', '.join(unknown)}")
    high_kinds = set(settings["SPARE_HIGH_KINDS"].split())
    if high_kinds - set(kinds):
        raise SpareError(f"SPARE_HIGH_KINDS names kinds that SPARE_CELLS lacks: "
                         f"{', '.join(sorted(high_kinds - set(kinds)))}")
    try:
        limit = float(settings["SPARE_REACH_LIMIT"])
    except ValueError:
        raise SpareError(f"SPARE_REACH_LIMIT is {settings['SPARE_REACH_LIMIT']}, not a number")
    return content, high_kinds, limit, settings["SPARE_CLOCK"]


def net_names(value, what):
    if not isinstance(value, dict) or not all(isinstance(pin, str) and isinstance(net, str) and net
                                              for pin, net in value.items()):
        raise SpareError(f"{what} is not a table of pins and nets")
    return dict(value)


def read_used(path):
    """Return the spares that an ECO record uses, by instance name."""
    with open(path) as source:
        try:
            record = json.load(source)
        except ValueError as error:
            raise SpareError(f"{path} is not JSON: {error}")
    entries = record.get("spares") if isinstance(record, dict) else None
    if not isinstance(entries, list) or not entries:
        raise SpareError(f"{path} has no list of used spares")
    used = {}
    for index, entry in enumerate(entries):
        if not isinstance(entry, dict):
            raise SpareError(f"spare {index} of {path} is not a table")
        missing = [key for key in ("spare", "function", "inputs", "output", "left_on_ties") if key not in entry]
        if missing:
            raise SpareError(f"spare {index} of {path} lacks {', '.join(missing)}")
        name = entry["spare"]
        if name in used:
            raise SpareError(f"{path} lists {name} twice")
        used[name] = {
            "function": entry["function"],
            "inputs": net_names(entry["inputs"], f"the inputs of {name}"),
            "output": entry["output"],
            "ties": net_names(entry["left_on_ties"], f"left_on_ties of {name}"),
            "register": None,
            "clock": None,
            "place": entry.get("place"),
        }

    # Add the register's flop, with the RTL register that it stands for
    register = record.get("register")
    if register is not None:
        missing = [key for key in ("spare", "changed", "D", "QN", "clock")
                   if not isinstance(register, dict) or not register.get(key)]
        if missing:
            raise SpareError(f"the register of {path} lacks {', '.join(missing)}")
        name = register["spare"]
        if name in used:
            raise SpareError(f"{path} lists {name} both as a spare and as the register")
        used[name] = {"function": "register", "inputs": {"D": register["D"]}, "output": register["QN"],
                      "ties": {}, "register": register["changed"], "clock": register["clock"],
                      "place": register.get("place")}
    for name, use in used.items():
        if not isinstance(use["output"], str) or not use["output"]:
            raise SpareError(f"{path} gives {name} no output net")
        both = sorted(set(use["inputs"]) & set(use["ties"]))
        if both:
            raise SpareError(f"{path} lists {name} {', '.join(both)} both as an input and as left on its tie")
        place = use["place"]
        if place is not None and not (isinstance(place, list) and len(place) == 2
                                      and all(isinstance(value, (int, float)) for value in place)):
            raise SpareError(f"{path} gives {name} the place {place}, not x and y")
    return used


def kind_of(member):
    return member.rsplit("_", 1)[0]


def connect(layout, cells, masters):
    """Return each instance's pins by name, each net's driver, and the connections not understood."""
    connections = {}
    driver = {}
    problems = []
    for net, entry in layout.nets.items():
        for instance, pin in entry["pins"]:
            if instance == "PIN":
                continue
            master = masters.get(instance)
            if master is None:
                problems.append(f"net {net} names {instance}, which COMPONENTS lacks")
                continue
            direction = cells[master]["pins"].get(pin)
            if direction is None:
                problems.append(f"net {net} names pin {pin} of {instance}, which {master} does not have")
                continue
            connections.setdefault(instance, {})[pin] = net
            if direction == "OUTPUT":
                driver.setdefault(net, (instance, pin))
    return connections, driver, problems


def check_groups(checker, groups, stray, content):
    wrong = []
    for number, members in sorted(groups.items()):
        missing = sorted(set(content) - set(members))
        extra = sorted(set(members) - set(content))
        faults = [f"lacks {', '.join(missing)}"] if missing else []
        if extra:
            faults.append(f"has the extra {', '.join(extra)}")
        faults.extend(f"has {member} of {members[member]}, not {content[member]}"
                      for member in sorted(set(members) & set(content)) if members[member] != content[member])
        if faults:
            wrong.append(f"spare_g{number} {' and '.join(faults)}")
    numbers = sorted(int(number) for number in groups)
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers)) if numbers else []
    cells = sum(len(members) for members in groups.values())
    detail = f"{len(groups)} groups, spare_g{min(groups, key=int)} to spare_g{max(groups, key=int)}"
    if gaps:
        detail += f", {len(gaps)} numbers unused ({', '.join(f'{number:02d}' for number in gaps[:SHOWN])})"
    detail += f", {cells} spare cells with the ties, {len(content)} in each group"
    if wrong:
        detail += "; unlike the settings: " + "; ".join(wrong[:SHOWN]) + (
            f"; {len(wrong) - SHOWN} groups more" if len(wrong) > SHOWN else "")
    if stray:
        detail += f"; spare instances outside any group: {len(stray)} ({', '.join(stray[:SHOWN])})"
    if not wrong and not stray:
        detail += ", every group complete and no stray spare instance"
    checker.report("spare groups", not wrong and not stray, detail)


def check_spread(checker, groups, centres):
    """Return each group's position, the mean of its placed cells' centres."""
    positions = {}
    unplaced = []
    far = []
    worst = (0.0, None)
    for number, members in sorted(groups.items()):
        names = [f"spare_g{number}_{member}" for member in members]
        unplaced.extend(name for name in names if centres[name] is None)
        placed = [name for name in names if centres[name] is not None]
        if not placed:
            continue
        position = (sum(centres[name][0] for name in placed) / len(placed),
                    sum(centres[name][1] for name in placed) / len(placed))
        positions[number] = position
        for name in placed:
            distance = manhattan(centres[name], position)
            worst = max(worst, (distance, name))
            if distance > SPREAD_LIMIT:
                far.append(name)
    detail = (f"largest distance of a cell from its group's position {worst[0]:.2f} um ({worst[1]}), "
              f"limit {SPREAD_LIMIT:g} um")
    if far:
        detail += f"; cells beyond it: {len(far)} ({', '.join(far[:SHOWN])})"
    if unplaced:
        detail += f"; spare cells not placed: {len(unplaced)} ({', '.join(unplaced[:SHOWN])})"
    checker.report("spare group spread", not far and not unplaced, detail)
    return positions


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def check_reach(checker, logic, positions, limit):
    if not logic or not positions:
        checker.report("spare reach", False, f"{len(logic)} logic cells and {len(positions)} placed groups")
        return
    points = list(positions.items())
    worst = (-1.0, None, None)
    beyond = 0
    for name, (x, y) in logic:
        distance, number = min((abs(x - gx) + abs(y - gy), number) for number, (gx, gy) in points)
        if distance > limit:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, name, number)
    detail = (f"{len(logic)} logic cells, the furthest {worst[0]:.2f} um from a group ({worst[1]}, nearest "
              f"spare_g{worst[2]}), limit {limit:g} um")
    if beyond:
        detail += f"; logic cells beyond it: {beyond}"
    checker.report("spare reach", not beyond, detail)


def tie_net(number, member, high_kinds):
    return f"spare_g{number}_{'high' if kind_of(member) in high_kinds else 'low'}"


def check_ties(checker, groups, content, high_kinds, cells, connections, layout, used):
    problems = []
    inputs = Counter()
    for number in sorted(groups):
        group = f"spare_g{number}"
        nets = {"high": f"{group}_high", "low": f"{group}_low"}
        expected = {nets["high"]: {(f"{group}_tiehi", "H")}, nets["low"]: {(f"{group}_tielo", "L")}}
        for member, master in sorted(groups[number].items()):
            if member in ("tiehi", "tielo") or member not in content:
                continue
            name = f"{group}_{member}"
            side = "high" if kind_of(member) in high_kinds else "low"
            for pin, direction in cells[master]["pins"].items():
                if direction != "INPUT" or pin == "CLK":
                    continue

                # A used spare's pin belongs on a tie net only where its record leaves it there
                if name in used:
                    net = used[name]["inputs"].get(pin, nets[side])
                    if net in expected:
                        expected[net].add((name, pin))
                        if connections.get(name, {}).get(pin) == net:
                            inputs["used"] += 1
                    continue
                expected[nets[side]].add((name, pin))
                net = connections.get(name, {}).get(pin)
                if net != nets[side]:
                    problems.append(f"{name} {pin} is on {net or 'no net'}, not {nets[side]}")
                else:
                    inputs[side] += 1
        for net, pins in expected.items():
            if net not in layout.nets:
                problems.append(f"no net {net}")
                continue
            for tie, pin in pins:
                if tie.endswith(("_tiehi", "_tielo")) and connections.get(tie, {}).get(pin) != net:
                    problems.append(f"{tie} {pin} is not on {net}")
            others = [f"{instance} {pin}" for instance, pin in layout.nets[net]["pins"]
                      if (instance, pin) not in pins]
            if others:
                problems.append(f"{net} also carries {', '.join(others[:SHOWN])}")
    detail = (f"{inputs['high'] + inputs['low']} {'unused ' if used else ''}spare inputs on their group's tie nets "
              f"({inputs['high']} high, {inputs['low']} low)")
    if used:
        detail += f", {inputs['used']} input{'' if inputs['used'] == 1 else 's'} of used spares left on them"
    if problems:
        detail += "; " + "; ".join(problems[:SHOWN]) + (
            f"; {len(problems) - SHOWN} more" if len(problems) > SHOWN else "")
    else:
        detail += f", and the {2 * len(groups)} tie nets carry nothing else"
    checker.report("spare ties", not problems, detail)


def check_outputs(checker, groups, cells, connections, layout, used):
    problems = []
    unconnected = 0
    alone = 0
    for number in sorted(groups):
        group = f"spare_g{number}"
        for member, master in sorted(groups[number].items()):
            name = f"{group}_{member}"
            if name in used:
                continue
            for pin, direction in cells[master]["pins"].items():
                if direction != "OUTPUT":
                    continue
                net = connections.get(name, {}).get(pin)
                if net is None:
                    unconnected += 1
                    continue
                if net in (f"{group}_high", f"{group}_low"):
                    continue
                loads = [f"{instance} {other}" for instance, other in layout.nets[net]["pins"]
                         if (instance, other) != (name, pin)]
                if loads:
                    problems.append(f"{name} {pin} drives {net} ({', '.join(loads[:3])})")
                else:
                    alone += 1
    detail = (f"{unconnected + alone} {'unused ' if used else ''}spare outputs open, {unconnected} unconnected and "
              f"{alone} on nets of their own")
    if problems:
        detail += f"; outputs with a load: {len(problems)}, " + "; ".join(problems[:SHOWN])
    checker.report("spare outputs", not problems, detail)


def trace_clock(net, clock, layout, connections, driver, masters, cells):
    """Follow a clock net up to the port; return the cells passed and the reason it stops short, if any."""
    path = []
    seen = set()
    while True:
        if net in seen:
            return path, f"a loop at {net}"
        seen.add(net)
        if ("PIN", clock) in layout.nets[net]["pins"]:
            return path, None
        source = driver.get(net)
        if source is None:
            return path, f"{net} has no driver"
        instance, _ = source
        master = masters[instance]
        if not master.startswith(CLOCK_CELLS):
            return path, f"{net} is driven by {instance} ({master})"
        inputs = [pin for pin, direction in cells[master]["pins"].items() if direction == "INPUT"]
        pin = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
        net = connections.get(instance, {}).get(pin)
        path.append(instance)
        if net is None:
            return path, f"{instance} ({master}) has no clock input net"


def check_clocks(checker, groups, clock, cells, connections, driver, masters, layout, used):
    if clock not in layout.pins:
        checker.report("spare flop clocks", False, f"the layout has no port {clock}")
        return
    problems = []
    leaves = {}
    for number in sorted(groups):
        for member, master in sorted(groups[number].items()):
            if cells[master]["pins"].get("CLK") != "INPUT":
                continue
            name = f"spare_g{number}_{member}"
            if name in used:
                continue
            net = connections.get(name, {}).get("CLK")
            if net is None:
                problems.append(f"{name} CLK is unconnected")
                continue
            path, stop = trace_clock(net, clock, layout, connections, driver, masters, cells)
            if stop:
                problems.append(f"{name} CLK on {net} does not reach {clock}: {stop}")
                continue
            entry = leaves.setdefault(net, {"flops": 0, "path": path})
            entry["flops"] += 1
    flops = sum(entry["flops"] for entry in leaves.values()) + len(problems)
    if leaves:
        print("Clock nets of the spare flops:")
        print(f"  {'net':<36} {'driver':<36} {'flops':>5} {'levels':>6}")
        for net, entry in sorted(leaves.items(), key=lambda item: natural(item[0])):
            source = entry["path"][0] if entry["path"] else f"port {clock}"
            print(f"  {net:<36} {source:<36} {entry['flops']:>5} {len(entry['path']):>6}")
    depths = sorted({len(entry["path"]) for entry in leaves.values()})
    gated = sum(entry["flops"] for entry in leaves.values()
                if any(masters[instance].startswith("ICG") for instance in entry["path"]))
    detail = f"{flops} {'unused ' if used else ''}spare flops"
    if leaves:
        detail += (f", {flops - len(problems)} on {len(leaves)} clock nets "
                   f"{depths[0]}{f' to {depths[-1]}' if depths[-1] != depths[0] else ''} cells below {clock}, "
                   f"{gated or 'none'} behind a clock gate")
    if not flops:
        problems.append("the groups hold no flop")
    if problems:
        detail += "; " + "; ".join(problems[:SHOWN]) + (
            f"; {len(problems) - SHOWN} more" if len(problems) > SHOWN else "")
    checker.report("spare flop clocks", not problems, detail)


def loads_of(layout, net, pin):
    return [f"{instance} {other}" for instance, other in layout.nets.get(net, {"pins": []})["pins"]
            if (instance, other) != pin]


def print_used(used, masters):
    print("Used spares:")
    print(f"  {'spare':<20} {'cell':<22} {'function':<9} {'output':<26} inputs")
    for name, use in sorted(used.items(), key=lambda item: natural(item[0])):
        pins = [f"{pin}={net}" for pin, net in sorted(use["inputs"].items())]
        pins += [f"{pin}={net} (tie)" for pin, net in sorted(use["ties"].items())]
        if use["clock"]:
            pins.append(f"CLK={use['clock']}")
        if use["register"]:
            pins.append(f"for {use['register']}")
        print(f"  {name:<20} {masters.get(name, 'missing'):<22} {use['function']:<9} {use['output']:<26} "
              f"{' '.join(pins)}")


def check_used(checker, used, groups, high_kinds, cells, connections, masters, layout):
    """Each used spare in its group, firmly placed, and wired as its record says."""
    problems = []
    places = {name: (x, y) for name, _, x, y, _ in layout.components if name in used}
    for name, use in sorted(used.items(), key=lambda item: natural(item[0])):
        spare = SPARE_NAME.match(name)
        if not spare or spare.group(2) in ("tiehi", "tielo"):
            problems.append(f"{name} is not a spare cell")
            continue
        number, member = spare.groups()
        master = groups.get(number, {}).get(member)
        if master is None:
            problems.append(f"{name} does not exist")
            continue

        # Check the placement
        status = layout.status.get(name)
        if status != "FIXED":
            problems.append(f"{name} is {status or 'unplaced'}, not FIXED")
        x, y = places[name]
        if use["place"] is not None and x is not None and (abs(layout.microns(x) - use["place"][0]) > 0.0005
                                                           or abs(layout.microns(y) - use["place"][1]) > 0.0005):
            problems.append(f"{name} is at ({layout.microns(x):g}, {layout.microns(y):g}), "
                            f"not at its recorded ({use['place'][0]:g}, {use['place'][1]:g})")

        # Check the inputs against the record and the group's tie net
        pins = cells[master]["pins"]
        tie = tie_net(number, member, high_kinds)
        unknown = sorted(pin for pin in set(use["inputs"]) | set(use["ties"])
                         if pins.get(pin) != "INPUT" or pin == "CLK")
        if unknown:
            problems.append(f"{name} ({master}) has no data input {', '.join(unknown)}")
        for pin, direction in pins.items():
            if direction != "INPUT" or pin == "CLK":
                continue
            net = connections.get(name, {}).get(pin)
            expected = use["inputs"].get(pin, tie)
            if use["ties"].get(pin, tie) != tie:
                problems.append(f"{name} {pin} is recorded as left on {use['ties'][pin]}, not its tie net {tie}")
            if net != expected:
                problems.append(f"{name} {pin} is on {net or 'no net'}, not {expected}")

        # Check the output and its load
        for pin, direction in pins.items():
            if direction != "OUTPUT":
                continue
            net = connections.get(name, {}).get(pin)
            if net != use["output"]:
                problems.append(f"{name} {pin} drives {net or 'no net'}, not {use['output']}")
            elif not loads_of(layout, net, (name, pin)):
                problems.append(f"{name} {pin} drives {net}, which has no load")
    print_used(used, masters)
    flops = [name for name, use in used.items() if use["register"]]
    detail = f"{len(used)} used spares, {len(used) - len(flops)} logic cells"
    if flops:
        detail += " and " + ", ".join(f"the flop {name} for {used[name]['register']}" for name in flops)
    if problems:
        detail += "; " + "; ".join(problems[:SHOWN]) + (
            f"; {len(problems) - SHOWN} more" if len(problems) > SHOWN else "")
    else:
        detail += ", each FIXED in its group and wired as recorded, every output loaded"
    checker.report("used spares", not problems, detail)


def check_used_clocks(checker, used, clock, cells, connections, driver, masters, layout):
    """Each used flop on a leaf of the clock tree of its own, below buffers only."""
    flops = sorted(name for name in used if name in masters and cells[masters[name]]["pins"].get("CLK") == "INPUT")
    problems = []
    paths = []
    for name in flops:
        net = connections.get(name, {}).get("CLK")
        if net is None:
            problems.append(f"{name} CLK is unconnected")
            continue
        if used[name]["clock"] and net != used[name]["clock"]:
            problems.append(f"{name} CLK is on {net}, not the recorded {used[name]['clock']}")
        others = [f"{instance} {pin}" for instance, pin in layout.nets[net]["pins"]
                  if (instance, pin) not in ((name, "CLK"), driver.get(net))]
        if others:
            problems.append(f"{name} shares its clock net {net} with {', '.join(others[:3])}")
        if clock not in layout.pins:
            problems.append(f"the layout has no port {clock}")
            continue
        path, stop = trace_clock(net, clock, layout, connections, driver, masters, cells)
        if stop:
            problems.append(f"{name} CLK on {net} does not reach {clock}: {stop}")
            continue
        cells_passed = [f"{instance} ({masters[instance]})" for instance in path
                        if not masters[instance].startswith("BUF")]
        if cells_passed:
            problems.append(f"{name} CLK passes {', '.join(cells_passed[:3])} on its way from {clock}")
        paths.append(f"{name} on {net}, {len(path)} {'cells' if cells_passed else 'buffers'} below {clock}")
    if not flops:
        detail = "no used spare is a flop"
    else:
        detail = "; ".join(paths) if paths else f"{len(flops)} used spare flops"
    if problems:
        detail += "; " + "; ".join(problems[:SHOWN]) + (
            f"; {len(problems) - SHOWN} more" if len(problems) > SHOWN else "")
    elif flops:
        detail += ", alone on its clock net" if len(flops) == 1 else ", each alone on its clock net"
    checker.report("used spare flop clocks", not problems, detail)


def check_unlisted(checker, groups, used, high_kinds, cells, connections, layout):
    """Spares outside the record that a change has joined anyway."""
    unlisted = []
    count = 0
    for number in sorted(groups):
        for member, master in sorted(groups[number].items()):
            name = f"spare_g{number}_{member}"
            if member in ("tiehi", "tielo") or name in used:
                continue
            count += 1
            signs = []
            tie = tie_net(number, member, high_kinds)
            for pin, direction in cells[master]["pins"].items():
                net = connections.get(name, {}).get(pin)
                if direction == "OUTPUT" and net is not None and loads_of(layout, net, (name, pin)):
                    signs.append(f"{pin} drives {net}")
                elif direction == "INPUT" and pin != "CLK" and net != tie:
                    signs.append(f"{pin} on {net or 'no net'}")
            if signs:
                unlisted.append(f"{name} is a used spare missing from the list ({', '.join(signs[:3])})")
    detail = f"{count} spares outside the list"
    if unlisted:
        detail += "; " + "; ".join(unlisted[:SHOWN]) + (
            f"; {len(unlisted) - SHOWN} more" if len(unlisted) > SHOWN else "")
    else:
        detail += ", none with a load or an input off its tie net"
    checker.report("unlisted spare use", not unlisted, detail)


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell groups of a layout.")
    parser.add_argument("--def", dest="def_path", required=True, help="final layout")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", help="an ECO's record of the spares that it uses")
    args = parser.parse_args()

    # Read the kit, the settings and the layout
    try:
        print(f"Reading {len(args.lef)} LEF files")
        lef = Lef(args.lef)
        cells = read_pins(args.lef)
        print(f"Reading {args.config}")
        content, high_kinds, limit, clock = spare_settings(args.config, cells)
        kinds = Counter((kind_of(member), cell) for member, cell in content.items()
                        if member not in ("tiehi", "tielo"))
        print(f"Group content: {', '.join(f'{count} {kind} ({cell})' for (kind, cell), count in kinds.items())}, "
              f"ties {content['tiehi']} and {content['tielo']}, {len(content)} cells")
        print(f"High kinds {', '.join(sorted(high_kinds))}, reach limit {limit:g} um, clock {clock}")
        used = {}
        if args.used:
            print(f"Reading {args.used}")
            used = read_used(args.used)
            flops = [name for name, use in used.items() if use["register"]]
            print(f"The record uses {len(used)} spares, {len(flops)} of them for a register")
        print(f"Reading {args.def_path}")
        start = time.time()
        layout = Layout(args.def_path, sections=("COMPONENTS", "PINS", "NETS"))
    except (OSError, LayoutError, NetlistError, SpareError) as error:
        print(f"FAIL  spare cells: {error}")
        return 1
    print(f"Read {len(layout.components)} components, {len(layout.pins)} pins and {len(layout.nets)} nets "
          f"in {time.time() - start:.0f} s")
    if not layout.components or not layout.nets:
        print(f"FAIL  spare cells: {args.def_path} has no components or no nets")
        return 1
    unknown = Counter(master for _, master, *_ in layout.components
                      if master not in cells or master not in lef.sizes)
    if unknown:
        print(f"FAIL  spare cells: instances of cells that no LEF file holds: {sum(unknown.values())} "
              f"({', '.join(sorted(unknown)[:SHOWN])})")
        return 1

    # Sort the instances into spare groups, stray spares and logic cells
    masters = {}
    centres = {}
    groups = {}
    stray = []
    logic = []
    unplaced = 0
    for name, master, x, y, orient in layout.components:
        masters[name] = master
        width, height = lef.sizes[master]
        centre = None if x is None else (layout.microns(x) + width / 2.0, layout.microns(y) + height / 2.0)
        spare = SPARE_NAME.match(name)
        if spare:
            groups.setdefault(spare.group(1), {})[spare.group(2)] = master
            centres[name] = centre
            continue
        if name.startswith("spare_"):
            stray.append(name)
        if cells[master]["class"] != "CORE" or is_filler(master) or is_tap(master):
            continue
        if centre is None:
            unplaced += 1
        else:
            logic.append((name, centre))
    connections, driver, problems = connect(layout, cells, masters)
    if problems:
        print(f"FAIL  spare cells: net connections not understood: {len(problems)}, first {problems[0]}")
        return 1
    if unplaced:
        print(f"FAIL  spare cells: logic cells not placed: {unplaced}")
        return 1
    print(f"Found {len(groups)} spare groups, {len(stray)} stray spare instances and {len(logic)} logic cells")
    if not groups:
        print("FAIL  spare groups: no instance is named spare_gNN_*")
        return 1

    # Check the groups
    checker = Checker()
    check_groups(checker, groups, stray, content)
    positions = check_spread(checker, groups, centres)
    check_reach(checker, logic, positions, limit)
    check_ties(checker, groups, content, high_kinds, cells, connections, layout, used)
    check_outputs(checker, groups, cells, connections, layout, used)
    check_clocks(checker, groups, clock, cells, connections, driver, masters, layout, used)

    # Check the spares that the record uses, and those that it leaves out
    if args.used:
        check_used(checker, used, groups, high_kinds, cells, connections, masters, layout)
        check_used_clocks(checker, used, clock, cells, connections, driver, masters, layout)
        check_unlisted(checker, groups, used, high_kinds, cells, connections, layout)

    if checker.failed:
        print(f"Spare check failed: {checker.failed} checks")
        return 1
    print("Spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
