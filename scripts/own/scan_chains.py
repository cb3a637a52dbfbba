#!/usr/bin/env python3
"""Scan chain trace and shift check."""

import argparse
import re
import sys

from netlist import Netlist, NetlistError, base_cell, is_output

CHAINS = 16
MARGIN_CYCLES = 200
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
REGISTERS = ("DFF", "ASYNC_DFF", "DHL", "DLL")
SYNCHRONIZER = re.compile(r"(?:u_\w+\.)*u_\w+_sync\.stage[12](?:\[\d+\])?(?:\$_DFF_[PN]_)?")


def follow(netlist, aliases, net, inverted, visited):
    """Return the scan inputs and scan outputs that a net reaches through buffers and inverters."""
    reached = []
    if net in visited:
        return reached
    visited.add(net)
    for alias in aliases.get(net, []):
        reached += follow(netlist, aliases, alias, inverted, visited)
    if netlist.ports.get(net) == "output":
        reached.append(("port", net, inverted))
    for instance, pin in netlist.loads.get(net, []):
        cell = base_cell(netlist.master(instance))
        if cell.startswith("SDF") and pin == "SI":
            reached.append(("flop", instance, inverted))
        elif pin == "A" and cell.startswith(BUFFERS + INVERTERS):
            output = netlist.net(instance, "Y")
            if output:
                reached += follow(netlist, aliases, output, inverted ^ cell.startswith(INVERTERS), visited)
    return reached


def alias_map(netlist):
    aliases = {}
    for target, source in netlist.assigns:
        aliases.setdefault(source, []).append(target)
    return aliases


def trace(netlist, chain):
    """Walk one chain from scan_in to scan_out and return its flops and polarity."""
    aliases = alias_map(netlist)
    scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    if netlist.ports.get(scan_in) != "input" or netlist.ports.get(scan_out) != "output":
        raise NetlistError(f"chain {chain}: ports {scan_in} and {scan_out} are missing")
    flops = []
    net, inverted = scan_in, False
    while True:
        reached = follow(netlist, aliases, net, inverted, set())
        steps = [item for item in reached if item[0] == "flop"]
        ends = [item for item in reached if item[0] == "port" and item[1] == scan_out]

        # Functional loads may reach other output ports, which are ignored
        if not steps and len(ends) == 1:
            return flops, ends[0][2]
        if len(steps) != 1 or ends:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in reached) or "nothing"
            after = flops[-1] if flops else scan_in
            raise NetlistError(f"chain {chain}: after {after} the chain reaches {names}")
        _, flop, inverted = steps[0]
        if flop in flops:
            raise NetlistError(f"chain {chain}: {flop} appears twice")
        flops.append(flop)

        # Each scan flop drives only QN, so the stage inverts
        net = netlist.net(flop, "QN")
        inverted = not inverted
        if net is None:
            raise NetlistError(f"chain {chain}: {flop} has no QN net")


def has_load(netlist, aliases, net, visited):
    if net in visited:
        return False
    visited.add(net)
    if netlist.loads.get(net) or netlist.ports.get(net) == "output":
        return True
    return any(has_load(netlist, aliases, alias, visited) for alias in aliases.get(net, []))


def read_unscanned(path):
    """Return the listed unscanned registers, instance name to the RTL register it stands for."""
    listed = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                raise NetlistError(f"{path} line {number} is not an instance and an RTL register: {line.strip()}")
            if words[0] in listed:
                raise NetlistError(f"{path} lists {words[0]} twice")
            listed[words[0]] = words[1]
    return listed


def judge_unscanned(netlist, listed):
    """Sort the registers without scan that drive a load; return True when none is unaccounted for."""
    aliases = alias_map(netlist)
    synchronizers = []
    revision = []
    others = []
    idle = 0
    for name, (master, pins) in sorted(netlist.instances.items()):
        if not base_cell(master).startswith(REGISTERS):
            continue
        if not any(has_load(netlist, aliases, net, set()) for pin, net in pins.items() if is_output(master, pin)):
            if name not in listed:
                idle += 1
            continue
        if name in listed:
            revision.append(name)
        elif SYNCHRONIZER.fullmatch(name):
            synchronizers.append(name)
        else:
            others.append(name)

    # Check the listed registers that are not in use as one
    faults = []
    for name, register in sorted(listed.items()):
        if name in revision:
            continue
        if name not in netlist.instances:
            faults.append(f"listed register {name} ({register}) is not in the netlist")
        elif netlist.master(name).startswith("SDF"):
            faults.append(f"listed register {name} ({register}) is a scan flop")
        elif not base_cell(netlist.master(name)).startswith(REGISTERS):
            faults.append(f"listed register {name} ({register}) is a {netlist.master(name)}, not a register")
        else:
            faults.append(f"listed register {name} ({register}) drives no load")
    faults.extend(f"{name} ({netlist.master(name)}) is unscanned, neither a synchronizer stage nor listed"
                  for name in others)

    print(f"Unscanned registers in use: {len(synchronizers) + len(revision) + len(others)}, "
          f"and {idle} more that drive nothing")
    for name in synchronizers:
        print(f"  synchronizer stage: {name} ({netlist.master(name)})")
    for name in revision:
        print(f"unscanned register of the revision: {name} ({listed[name]})")
    for name in others:
        print(f"  other: {name} ({netlist.master(name)})")
    detail = f"{len(synchronizers)} synchronizer stages"
    if listed:
        detail += f" and {len(revision)} listed register{'' if len(revision) == 1 else 's'} of the revision"
    if faults:
        print(f"FAIL  unscanned registers: {detail}; " + "; ".join(faults))
        return False
    print(f"PASS  unscanned registers: {detail}, and no other register without scan drives a load")
    return True


def command_trace(args):
    print(f"Reading {args.netlist}")
    try:
        netlist = Netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"FAIL  scan chains: {error}")
        return 1

    # Trace every chain through the netlist
    rows = []
    on_chains = set()
    try:
        for chain in range(CHAINS):
            flops, inverted = trace(netlist, chain)
            print(f"Chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'non-inverting'}")
            rows.append((chain, len(flops), int(inverted), flops[0] if flops else "-", flops[-1] if flops else "-"))
            on_chains.update(flops)
    except NetlistError as error:
        print(f"FAIL  scan chains: {error}")
        return 1
    scan_flops = [name for name, (master, _) in netlist.instances.items() if master.startswith("SDF")]
    missing = [name for name in scan_flops if name not in on_chains]
    print(f"Scan flops: {len(scan_flops)}, on chains: {len(on_chains)}, on no chain: {len(missing)}")
    if missing:
        print(f"FAIL  scan chains: {len(missing)} scan flops on no chain, first {missing[0]}")
        return 1

    # Account for every register without scan
    try:
        listed = read_unscanned(args.unscanned) if args.unscanned else {}
    except (OSError, NetlistError) as error:
        print(f"FAIL  unscanned registers: {error}")
        return 1
    if args.unscanned:
        print(f"Read {len(listed)} unscanned register{'' if len(listed) == 1 else 's'} of the revision "
              f"from {args.unscanned}")
    if not judge_unscanned(netlist, listed):
        return 1

    # Write the expected chains and the shift length for the bench
    with open(args.expected, "w") as target:
        target.write("chain\tlength\tinverted\tfirst\tlast\n")
        for row in rows:
            target.write("\t".join(str(value) for value in row) + "\n")
    cycles = max(row[1] for row in rows) + MARGIN_CYCLES
    with open(args.plusargs, "w") as target:
        target.write(f"+cycles={cycles}\n")
    print(f"Wrote {args.expected}, shifting {cycles} cycles")
    return 0


def command_judge(args):
    try:
        expected = {}
        with open(args.expected) as source:
            for line in source.readlines()[1:]:
                chain, length, inverted = line.split("\t")[:3]
                expected[int(chain)] = (int(length), int(inverted))
        with open(args.log) as source:
            log = source.read()
    except (OSError, ValueError) as error:
        print(f"FAIL  scan shift: {error}")
        return 1
    if len(expected) != CHAINS:
        print(f"FAIL  scan shift: {args.expected} lists {len(expected)} chains, not {CHAINS}")
        return 1

    # Compare what the simulation found with the netlist
    found = {}
    for chain, length, inverted in re.findall(r"^CHAIN (\d+) length (\d+) inverted (\d)$", log, re.M):
        found[int(chain)] = (int(length), int(inverted))
    shifted = re.search(r"^SHIFT DONE (\d+) cycles$", log, re.M)
    failures = []
    for chain in range(CHAINS):
        length, inverted = expected[chain]
        if chain not in found:
            failures.append(f"chain {chain} did not shift its pattern out")
            print(f"Chain {chain}: expected {length} flops, pattern not found at scan_out")
            continue
        seen_length, seen_inverted = found[chain]
        match = (seen_length, seen_inverted) == (length, inverted)
        print(f"Chain {chain}: expected {length} flops {'inverting' if inverted else 'non-inverting'}, "
              f"shifted {seen_length} {'inverting' if seen_inverted else 'non-inverting'}"
              f"{'' if match else '  MISMATCH'}")
        if not match:
            failures.append(f"chain {chain} shifted as {seen_length} flops, netlist has {length}")
    if not shifted:
        failures.append("the simulation did not finish shifting")

    lengths = ", ".join(str(found.get(chain, ("?",))[0]) for chain in range(CHAINS))
    if failures:
        print(f"FAIL  scan shift: {'; '.join(failures)}")
        return 1
    print(f"PASS  scan shift: 16 chains of {lengths} flops, every bit of "
          f"{shifted.group(1)} shift cycles as expected")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and judge a shift simulation.")
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--netlist", required=True)
    trace_parser.add_argument("--expected", required=True)
    trace_parser.add_argument("--plusargs", required=True)
    trace_parser.add_argument("--unscanned", help="the revision's unscanned registers, each with its RTL register")
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--expected", required=True)
    judge_parser.add_argument("--log", required=True)
    args = parser.parse_args()
    return command_trace(args) if args.command == "trace" else command_judge(args)


if __name__ == "__main__":
    sys.exit(main())
