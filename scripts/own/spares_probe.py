#!/usr/bin/env python3
"""Damaged copies of a layout for the spare check."""

import argparse
import json
import os
import re
import sys

from layout import Lef, LayoutError, is_filler, is_tap, unescape
from loadless import read_pins
from netlist import NetlistError
from spares import SPARE_NAME, Layout, SpareError, connect, read_used


class ProbeError(Exception):
    pass


def plan(damage):
    return {"damage": damage, "components": set(), "nets": set(), "drop": set(), "add": {}, "expect": None,
            "what": None, "unlisted": None}


def choose(layout, lef, cells, used):
    """Return one edit plan for each damage."""
    masters = {name: master for name, master, *_ in layout.components}
    connections, driver, problems = connect(layout, cells, masters)
    if problems:
        raise ProbeError(problems[0])
    groups = {}
    for name, master in masters.items():
        spare = SPARE_NAME.match(name)
        if spare:
            groups.setdefault(spare.group(1), {})[spare.group(2)] = master
    if not groups:
        raise ProbeError("the layout has no spare groups")

    # Damage a group that the revision leaves alone, so that its spares are checked as unused
    unused = [number for number, members in groups.items()
              if not any(f"spare_g{number}_{member}" in used for member in members)]
    if not unused:
        raise ProbeError("every spare group holds a used spare")
    number = min(unused, key=int)
    group = f"spare_g{number}"
    members = groups[number]
    logic = sorted(member for member, master in members.items()
                   if member not in ("tiehi", "tielo") and "CLK" not in cells[master]["pins"])
    flops = sorted(member for member, master in members.items() if "CLK" in cells[master]["pins"])
    if not logic or not flops:
        raise ProbeError(f"{group} has no spare logic cell or no spare flop")
    plans = []

    # Take a logic cell out of its group
    member = logic[0]
    name = f"{group}_{member}"
    damage = plan("missing-cell")
    damage["components"].add(name)
    damage["drop"].update((name, pin) for pin in connections.get(name, {}))
    damage["what"] = f"{name} taken out of {group}"
    damage["expect"] = rf"^FAIL  spare groups: .*{group} lacks [^;]*{member}"
    plans.append(damage)

    # Join a NAND output, or another logic output, to a design net with loads
    member = next((member for member in logic if members[member].startswith("NAND")), logic[0])
    name = f"{group}_{member}"
    pin = next(pin for pin, direction in cells[members[member]]["pins"].items() if direction == "OUTPUT")
    target = next(net for net, entry in layout.nets.items()
                  if re.fullmatch(r"[\w.]+", net) and not net.startswith("spare_") and net in driver
                  and len(entry["pins"]) >= 2 and all(instance != "PIN" for instance, _ in entry["pins"]))
    damage = plan("loaded-output")
    if pin in connections.get(name, {}):
        damage["drop"].add((name, pin))
    damage["add"][target] = [(name, pin)]
    damage["what"] = f"{name} {pin} joined to the design net {target}"
    damage["expect"] = rf"^FAIL  spare outputs: .*{name} {pin} drives {re.escape(target)}"
    plans.append(damage)

    # Move one input from the low tie net to the high one
    low, high = f"{group}_low", f"{group}_high"
    moved = next(((instance, pin) for instance, pin in layout.nets.get(low, {"pins": []})["pins"]
                  if instance != f"{group}_tielo" and pin != "D"), None)
    if moved is None:
        raise ProbeError(f"{low} holds no logic input")
    damage = plan("moved-input")
    damage["drop"].add(moved)
    damage["add"][high] = [moved]
    damage["what"] = f"{moved[0]} {moved[1]} moved from {low} to {high}"
    damage["expect"] = rf"^FAIL  spare ties: .*{moved[0]} {moved[1]} is on {high}"
    plans.append(damage)

    # Take a flop's clock pin off its net
    name = f"{group}_{flops[0]}"
    net = connections.get(name, {}).get("CLK")
    if net is None:
        raise ProbeError(f"{name} CLK is already unconnected")
    damage = plan("unclocked-flop")
    damage["drop"].add((name, "CLK"))
    damage["what"] = f"{name} CLK taken off {net}"
    damage["expect"] = rf"^FAIL  spare flop clocks: .*{name} CLK is unconnected"
    plans.append(damage)

    # Remove the group whose loss leaves a logic cell furthest from the others
    positions = {}
    centres = []
    for name, master, x, y, _ in layout.components:
        width, height = lef.sizes[master]
        centre = (layout.microns(x) + width / 2.0, layout.microns(y) + height / 2.0)
        spare = SPARE_NAME.match(name)
        if spare:
            positions.setdefault(spare.group(1), []).append(centre)
        elif cells[master]["class"] == "CORE" and not is_filler(master) and not is_tap(master):
            centres.append(centre)
    positions = {key: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                 for key, points in positions.items()}
    if len(positions) < 2:
        raise ProbeError("the layout has a single spare group")
    loss = {}
    for x, y in centres:
        first, second = sorted((abs(x - gx) + abs(y - gy), key) for key, (gx, gy) in positions.items())[:2]
        loss[first[1]] = max(loss.get(first[1], 0.0), second[0])
    removed = max(loss, key=loss.get)
    prefix = f"spare_g{removed}_"
    damage = plan("removed-group")
    damage["components"].update(f"{prefix}{member}" for member in groups[removed])
    for net, entry in layout.nets.items():
        pins = [(instance, pin) for instance, pin in entry["pins"] if instance.startswith(prefix)]
        if pins and len(pins) == len(entry["pins"]):
            damage["nets"].add(net)
        else:
            damage["drop"].update(pins)
    damage["what"] = (f"spare_g{removed} removed, its logic cells then up to {loss[removed]:.1f} um from the "
                      f"next group")
    damage["expect"] = r"^FAIL  spare reach: "
    plans.append(damage)

    # Leave one used logic spare out of the record
    if used:
        name = next((name for name, use in used.items() if not use["register"]), None)
        if name is None:
            raise ProbeError("the record uses no logic spare")
        damage = plan("unlisted-spare")
        damage["unlisted"] = name
        damage["what"] = f"{name} left out of the record of used spares, the layout unchanged"
        damage["expect"] = rf"^FAIL  unlisted spare use: .*{name} is a used spare missing from the list"
        plans.append(damage)
    return plans


def write_record(path, name, target):
    """Copy an ECO record without one of its used spares."""
    with open(path) as source:
        record = json.load(source)
    record["spares"] = [entry for entry in record["spares"] if entry["spare"] != name]
    with open(target, "w") as output:
        json.dump(record, output, indent=4)


def edit_component(lines, damage):
    words = lines[0].split()
    return [] if unescape(words[1]) in damage["components"] else lines


def edit_net(lines, damage):
    name = unescape(lines[0].split()[1])
    if name in damage["nets"]:
        return []
    text = "".join(lines)
    if "spare_" not in text and name not in damage["add"]:
        return lines
    lines = list(lines)
    for instance, pin in damage["drop"]:
        pattern = re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)\s?")
        lines = [pattern.sub("", line, 1) for line in lines]
    if name in damage["add"]:
        raw = lines[0].split()[1]
        added = " ".join(f"( {instance} {pin} )" for instance, pin in damage["add"][name])
        lines[0] = lines[0].replace(f"- {raw}", f"- {raw} {added}", 1)
    return lines


def write_copies(path, plans, folder):
    outputs = [open(os.path.join(folder, damage["damage"] + ".def"), "w") for damage in plans]
    try:
        with open(path) as source:
            section = None
            statement = []
            for line in source:
                words = line.split()
                if section is None:
                    if words[:1] in (["COMPONENTS"], ["NETS"]):
                        section = words[0]
                        key = "components" if section == "COMPONENTS" else "nets"
                        for output, damage in zip(outputs, plans):
                            removed = len(damage[key])
                            output.write(f"{section} {int(words[1].rstrip(';')) - removed} ;\n")
                        continue
                    for output in outputs:
                        output.write(line)
                    continue
                if words[:2] == ["END", section] and not statement:
                    section = None
                    for output in outputs:
                        output.write(line)
                    continue
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                edit = edit_component if section == "COMPONENTS" else edit_net
                for output, damage in zip(outputs, plans):
                    output.writelines(edit(statement, damage))
                statement = []
    finally:
        for output in outputs:
            output.close()


def main():
    parser = argparse.ArgumentParser(description="Write damaged copies of a layout for the spare check.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--used", help="an ECO's record of the spares that it uses")
    args = parser.parse_args()

    try:
        lef = Lef(args.lef)
        cells = read_pins(args.lef)
        used = {}
        if args.used:
            print(f"Reading {args.used}")
            used = read_used(args.used)
        print(f"Reading {args.def_path}")
        layout = Layout(args.def_path, sections=("COMPONENTS", "PINS", "NETS"))
        plans = choose(layout, lef, cells, used)
    except (OSError, LayoutError, NetlistError, ProbeError, SpareError, StopIteration, KeyError) as error:
        print(f"FAIL  spares probe: no damaged copies, {type(error).__name__} {error}")
        return 1

    for damage in plans:
        print(f"Damage {damage['damage']}: {damage['what']}")
        with open(os.path.join(args.output_dir, damage["damage"] + ".expect"), "w") as expect:
            expect.write(damage["expect"] + "\n")
        if damage["unlisted"]:
            write_record(args.used, damage["unlisted"], os.path.join(args.output_dir, damage["damage"] + ".json"))
    print(f"Writing {len(plans)} copies into {args.output_dir}")
    write_copies(args.def_path, plans, args.output_dir)
    return 0


if __name__ == "__main__":
    sys.exit(main())
