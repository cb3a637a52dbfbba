#!/usr/bin/env python3
"""Idle to full-load power ratio."""

import argparse
import json
import re
import sys

from netlist import Netlist, NetlistError

LIMIT = 0.15
WINDOWS = ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?")


def fail(message):
    print(f"FAIL  power ratio: {message}")
    return 1


def saif_escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def saif_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def command_windows(args):
    """Print the workload's windows as shell assignments, in ps."""
    try:
        with open(args.log) as source:
            log = source.read()
    except OSError as error:
        return fail(str(error))
    if not re.search(r"^BENCH PASS$", log, re.M):
        return fail(f"the workload run on the netlist did not pass ({args.log})")
    values = {}
    for name in WINDOWS:
        match = re.search(rf"^FIGURE {name} ([0-9.]+)$", log, re.M)
        if not match:
            return fail(f"{args.log} has no FIGURE {name}")
        values[name] = round(float(match.group(1)) * 1000)
    if not values["full_start_ns"] < values["full_end_ns"] <= values["idle_start_ns"] < values["idle_end_ns"]:
        return fail(f"windows out of order: {values}")
    for name, value in values.items():
        print(f"{name.replace('_ns', '_ps')}={value}")
    return 0


def read_saif_nets(path, scope):
    """Return the duration and the toggle records of the nets in one scope."""
    duration = None
    nets = {}
    stack = []
    wanted = scope.split("/")
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE"):
                stack.append(saif_unescape(line.split(None, 1)[1]))
            elif line in ("(SAIFILE", "(NET"):
                stack.append(None)
            elif line == ")":
                if not stack:
                    raise ValueError(f"{path}: unbalanced parentheses")
                stack.pop()
            elif line.startswith("(") and stack and stack[-1] is None:
                if [name for name in stack if name is not None] != wanted:
                    continue
                match = SAIF_NET.match(line)
                if not match:
                    raise ValueError(f"{path}: line not understood: {line[:100]}")
                name, high0, high1, unknown, toggles = match.groups()
                nets[saif_unescape(name)] = (int(high0), int(high1), int(unknown), int(toggles or 0))
    if duration is None or not nets:
        raise ValueError(f"{path}: no DURATION or no nets under {scope}")
    return duration, nets


def command_pins(args):
    """Write a SAIF file with each net's activity on every cell pin of the net."""
    print(f"Reading {args.netlist}")
    try:
        netlist = Netlist(args.netlist)
        print(f"Reading {args.saif}")
        duration, nets = read_saif_nets(args.saif, args.scope)
    except (OSError, NetlistError, ValueError) as error:
        return fail(str(error))
    if args.duration is not None and duration != args.duration:
        return fail(f"{args.saif} covers {duration} ps, not the window's {args.duration} ps")

    pins = 0
    missing = 0
    lines = []
    for instance, (master, connections) in sorted(netlist.instances.items()):
        records = []
        for pin, net in sorted(connections.items()):
            activity = nets.get(net)
            if activity is None:
                if not net.startswith("1'b"):
                    missing += 1
                continue
            records.append(f"({pin} (T0 {activity[0]}) (T1 {activity[1]}) (TX {activity[2]}) (TC {activity[3]}))")
            pins += 1
        if records:
            lines.append(f"(INSTANCE {saif_escape(instance)}\n(NET\n" + "\n".join(records) + "\n)\n)")
    ports = [f"({saif_escape(name)} (T0 {nets[name][0]}) (T1 {nets[name][1]}) (TX {nets[name][2]}) "
             f"(TC {nets[name][3]}))" for name in sorted(netlist.ports) if name in nets]
    print(f"Pins with activity: {pins}, pins on nets that the simulation did not record: {missing}, "
          f"ports: {len(ports)}")
    if missing > 0.05 * (pins + missing):
        return fail(f"{missing} of {pins + missing} pins have no activity")

    scope = args.scope.split("/")
    with open(args.output, "w") as target:
        target.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                     f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        for name in scope:
            target.write(f"(INSTANCE {saif_escape(name)}\n")
        target.write("(NET\n" + "\n".join(ports) + "\n)\n")
        target.write("\n".join(lines) + "\n")
        target.write(")\n" * len(scope) + ")\n")
    print(f"Wrote {args.output} over {duration / 1000:.3f} ns")
    return 0


def command_judge(args):
    """Compare the standard-cell power of the two windows."""
    power = {}
    annotated = {}
    for window in ("full", "idle"):
        try:
            with open(f"{args.reports}/power_{window}.json") as source:
                groups = json.load(source)
            power[window] = {group: 1000.0 * groups[group]["total"]
                             for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")}
            with open(f"{args.reports}/annotation_{window}.txt") as source:
                counts = dict(re.findall(r"^(\w+)\s+(\d+)$", source.read(), re.M))
            annotated[window] = (int(counts["saif"]), sum(int(value) for value in counts.values()))
        except (OSError, ValueError, KeyError, TypeError) as error:
            return fail(f"the {window} window's reports in {args.reports} can't be read: {error!r}")

    # Count every group but the macros and pads as standard-cell power
    print(f"{'window':<6} {'sequential':>11} {'combinational':>14} {'clock':>9} {'cells':>9} {'macros':>9}  "
          f"pins with simulated activity")
    cells = {}
    for window in ("full", "idle"):
        groups = power[window]
        cells[window] = groups["Total"] - groups["Macro"] - groups["Pad"]
        done, total = annotated[window]
        print(f"{window:<6} {groups['Sequential']:>11.4f} {groups['Combinational']:>14.4f} "
              f"{groups['Clock']:>9.4f} {cells[window]:>9.4f} {groups['Macro']:>9.4f}  "
              f"{done} of {total} ({100.0 * done / max(total, 1):.1f}%)")
        if done < 0.95 * total:
            return fail(f"only {done} of {total} pins have simulated activity in the {window} window")
    if cells["full"] <= 0.0:
        return fail("no full-load power")
    for window in ("full", "idle"):
        if cells[window] > 0.0:
            print(f"Clock network in the {window} window: {power[window]['Clock']:.4f} mW, "
                  f"{100.0 * power[window]['Clock'] / cells[window]:.1f}% of standard-cell power")
    ratio = cells["idle"] / cells["full"]
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    print(f"{verdict}  power ratio: standard-cell idle power {cells['idle']:.4f} mW is {100.0 * ratio:.1f}% "
          f"of full-load {cells['full']:.4f} mW at TT (limit {100.0 * LIMIT:.0f}%)")
    if args.clock_max_mw is not None:
        clock = power["full"]["Clock"]
        clock_verdict = "PASS" if clock <= args.clock_max_mw else "FAIL"
        print(f"{clock_verdict}  clock network power: {clock:.4f} mW at full load at TT "
              f"(at most {args.clock_max_mw} mW)")
        if clock_verdict == "FAIL":
            verdict = "FAIL"
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="Standard-cell idle power against full-load power.")
    commands = parser.add_subparsers(dest="command", required=True)
    windows = commands.add_parser("windows")
    windows.add_argument("--log", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--saif", required=True)
    pins.add_argument("--scope", required=True)
    pins.add_argument("--output", required=True)
    pins.add_argument("--duration", type=int, help="expected length of the window in ps")
    judge = commands.add_parser("judge")
    judge.add_argument("--reports", required=True)
    judge.add_argument("--clock-max-mw", type=float)
    args = parser.parse_args()
    return {"windows": command_windows, "pins": command_pins, "judge": command_judge}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
