#!/usr/bin/env python3
"""Compare two folders of hand-off views, as make handoff writes them.

Prints whether the abstracts are byte for byte equal and whether their
outline and pins (names, direction, use, layers and shapes) are, for each corner the
Liberty model's pins (supply pins included), timing arcs and area, the port delays of the SDC that
moved and by how much, and the worst slacks that each corner's session
logged. Exits with 1 if a view is missing or a line of it can't be read, or
if the abstracts' outline or pins differ."""

import argparse
import gzip
import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
DELAY = re.compile(r"^set_(input|output)_delay ([-0-9.e]+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)?"
                   r"(?: -add_delay)? \[get_ports \{(\S+)\}\]$")


def read(path):
    if not path.exists():
        sys.exit(f"compare_handoff: {path} is missing")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def abstract(text):
    """Return the macro's header lines and each pin's lines, leaving out the obstructions."""
    macro = re.search(r"^MACRO ulva_tka\n(.*?)^END ulva_tka", text, re.M | re.S)
    if not macro:
        sys.exit("compare_handoff: no MACRO ulva_tka in an abstract")
    body = macro.group(1)
    pins = {}
    for name, lines in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        pins[name] = [" ".join(line.split()) for line in lines.splitlines() if line.strip()]
    header = [" ".join(line.split()) for line in body.split("  PIN ", 1)[0].splitlines() if line.strip()]
    if not pins or not any(line.startswith("SIZE") for line in header):
        sys.exit("compare_handoff: an abstract has no pins or no size")
    return header, pins


def liberty(text):
    area = re.search(r"^\s*cell\s*\(\s*\"?ulva_tka\"?\s*\)\s*\{.*?^\s*area\s*:\s*([0-9.]+)", text, re.M | re.S)
    if not area:
        sys.exit("compare_handoff: no area of cell ulva_tka in a Liberty view")
    pins = len(re.findall(r"^\s*(?:pg_)?pin\s*\(", text, re.M))
    arcs = len(re.findall(r"^\s*timing\s*\(", text, re.M))
    return pins, arcs, float(area.group(1))


def delays(text, path):
    found = {}
    for line in text.splitlines():
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line.strip())
            if not match:
                sys.exit(f"compare_handoff: can't read {path}: {line}")
            kind, value, clock, side, port = match.groups()
            found[(kind, clock, side, port)] = float(value)
    if not found:
        sys.exit(f"compare_handoff: no port delay in {path}")
    return found


def slacks(path):
    text = read(path)
    found = re.findall(r"^worst slack (max|min) ([-0-9.]+)$", text, re.M)
    if len(found) != 2:
        sys.exit(f"compare_handoff: {path} does not hold one setup and one hold slack")
    return {side: float(value) for side, value in found}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", type=Path, help="build folder of the earlier views (holding handoff/)")
    parser.add_argument("new", type=Path, help="build folder of the later views")
    arguments = parser.parse_args()
    old_views, new_views = arguments.old / "handoff", arguments.new / "handoff"

    old_lef, new_lef = read(old_views / "ulva_tka.lef"), read(new_views / "ulva_tka.lef")
    print(f"abstract: {'byte for byte equal' if old_lef == new_lef else 'differs'}")
    (old_header, old_pins), (new_header, new_pins) = abstract(old_lef), abstract(new_lef)
    changed = sorted(name for name in set(old_pins) | set(new_pins) if old_pins.get(name) != new_pins.get(name))
    outline = "equal" if old_header == new_header else "DIFFERS"
    print(f"abstract: outline and class {outline}; {len(old_pins)} -> {len(new_pins)} pins, "
          f"{len(changed)} differ{': ' + ', '.join(changed[:10]) if changed else ''}")
    faults = outline != "equal" or bool(changed)
    for corner in CORNERS:
        old_lib = liberty(read(old_views / f"ulva_tka_{corner}.lib"))
        new_lib = liberty(read(new_views / f"ulva_tka_{corner}.lib"))
        print(f"{corner} Liberty: pins {old_lib[0]} -> {new_lib[0]}, arcs {old_lib[1]} -> {new_lib[1]}, "
              f"area {old_lib[2]:.3f} -> {new_lib[2]:.3f} um2")
        old_sdc = old_views / f"ulva_tka_{corner}.sdc"
        new_sdc = new_views / f"ulva_tka_{corner}.sdc"
        old_delays, new_delays = delays(read(old_sdc), old_sdc), delays(read(new_sdc), new_sdc)
        if set(old_delays) != set(new_delays):
            print(f"{corner} SDC: the constrained ports differ ({len(set(old_delays) ^ set(new_delays))} entries)")
        moved = [abs(new_delays[key] - old_delays[key]) for key in old_delays if key in new_delays
                 and abs(new_delays[key] - old_delays[key]) > 1e-6]
        print(f"{corner} SDC: {len(moved)} of {len(old_delays)} port delays moved, "
              f"by at most {max(moved, default=0.0):.1f} ps")
        old_slack = slacks(arguments.old / "handoff_logs" / f"{corner}.log")
        new_slack = slacks(arguments.new / "handoff_logs" / f"{corner}.log")
        print(f"{corner} session: setup {old_slack['max']:+.1f} -> {new_slack['max']:+.1f} ps, "
              f"hold {old_slack['min']:+.1f} -> {new_slack['min']:+.1f} ps")
    if faults:
        print("FAIL  the abstract's outline or pins changed, which chip integration can't take")
        sys.exit(1)


if __name__ == "__main__":
    main()
