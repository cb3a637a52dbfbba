#!/usr/bin/env python3
"""Metal-only ECO on spare cells"""

import argparse
import copy
import json
import re
import sys
import tomllib

from eco_logic import MASK, Model, Netlist, PROOFS, log, read_liberty, solver, vector_source

# Spare cells that can serve each function, and the inputs that each leaves
# on its tie net
REALIZATIONS = {
    "INV": [("INVx2", {"A": 0}, {})],
    "NAND2": [("NAND2x1", {"A": 0, "B": 1}, {})],
    "NOR2": [("NOR2x1", {"A": 0, "B": 1}, {}), ("OAI21x1", {"A1": 0, "A2": 1}, {"B": "high"})],
    "AOI21": [("AOI21x1", {"A1": 0, "A2": 1, "B": 2}, {})],
    "OAI21": [("OAI21x1", {"A1": 0, "A2": 1, "B": 2}, {})],
    "AOI22": [("AOI22x1", {"A1": 0, "A2": 1, "B1": 2, "B2": 3}, {})],
    "XOR2": [("XOR2x1", {"A": 0, "B": 1}, {})],
    "BUF": [("BUFx4", {"A": 0}, {})],
}
OUTPUT_PIN = "Y"
SPARE = re.compile(r"spare_g(\d+)_(\w+?)_(\d+)$")
TIE = re.compile(r"spare_g(\d+)_tie(hi|lo)$")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


# Placement of the start layout's cells, in DEF units
def read_def(path):
    places = {}
    units = 1000
    with open(path) as handle:
        inside = False
        statement = ""
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if ";" not in line:
                continue
            head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if head and place:
                name = head.group(1).replace("\\", "")
                places[name] = (head.group(2), int(place.group(2)) / units, int(place.group(3)) / units, place.group(1))
            statement = ""
    return places


# A signal expression over registers, ports and earlier signals
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w.$]*(?:\[\d+\])?)|([~&|^()]))")


def parse_expression(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unread expression: {text[position:]}")
            break
        tokens.append(match.group(1) or match.group(2))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_xor()
        while peek() == "|":
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() == "&":
            take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "~":
            return ("not", parse_unary())
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced expression: {text}")
            return node
        return ("name", token)

    node = parse_or()
    if index != len(tokens):
        raise ValueError(f"unread expression: {text}")
    return node


class Signals:
    """Signals of the plan, as bit vectors and as SMT terms."""

    def __init__(self, definitions, model, vectors):
        self.definitions = {name: parse_expression(text) for name, text in definitions.items()}
        self.model = model
        self.vectors = vectors
        self.states = {kind[1] for kind in model.sources.values() if kind[0] == "state"}
        self.ports = {kind[1] for kind in model.sources.values() if kind[0] == "port"}
        self.variables = set()

    def node(self, name):
        if name in self.definitions:
            return self.definitions[name]
        return parse_expression(name)

    def value(self, node):
        kind = node[0]
        if kind == "name":
            name = node[1]
            if name in self.definitions:
                return self.value(self.definitions[name])
            if name in self.states:
                return self.vectors("state:" + name)
            if name in self.ports:
                if name in self.model.constants:
                    return MASK if self.model.constants[name] else 0
                return self.vectors("port:" + name)
            raise ValueError(f"{name} is neither a signal, a register nor a port")
        if kind == "not":
            return self.value(node[1]) ^ MASK
        left, right = self.value(node[1]), self.value(node[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]

    def term(self, node):
        kind = node[0]
        if kind == "name":
            name = node[1]
            if name in self.definitions:
                return self.term(self.definitions[name])
            if name in self.ports and name in self.model.constants:
                return "true" if self.model.constants[name] else "false"
            prefix = "state:" if name in self.states else "port:"
            variable = f"|{prefix}{name}|"
            self.variables.add(variable)
            return variable
        if kind == "not":
            return f"(not {self.term(node[1])})"
        return f"({kind} {self.term(node[1])} {self.term(node[2])})"


def prove_net(model, net, signals, node):
    """Prove with the SMT solver that a net of the model holds a signal."""
    variables = set()
    lines = []
    cone = model.smt_cone(net, "A", variables, lines, set())
    signals.variables = set()
    term = signals.term(node)
    variables |= signals.variables
    text = ["(push 1)"] + [f"(declare-const {name} Bool)" for name in sorted(variables)] + lines
    text += [f"(assert (not (= {cone} {term})))", "(check-sat)", "(pop 1)"]
    process = solver()
    process.stdin.write("\n".join(text) + "\n")
    process.stdin.flush()
    result = process.stdout.readline().strip()
    PROOFS["run"] += 1
    if result == "unsat":
        PROOFS["equal"] += 1
        return True
    PROOFS["differ" if result == "sat" else "undecided"] += 1
    return False


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(points):
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description="Map a functional change onto spare cells")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--start-def", required=True, help="DEF of the start layout")
    parser.add_argument("--changed", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--plan", required=True, help="the change mapped onto spare functions")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE in function mode")
    parser.add_argument("--ignore", action="append", default=[], help="regular expression of compare points")
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--cache", help="JSON copy of the cells read, kept between runs")
    parser.add_argument("--summary", required=True, help="JSON patch and run record")
    parser.add_argument("--tcl", required=True, help="the patch as Tcl lists for the layout stage")
    parser.add_argument("--unscanned", required=True, help="list of the new registers, which no scan chain holds")
    parser.add_argument("--used", required=True, help="list of the used spares, one a line")
    arguments = parser.parse_args()

    with open(arguments.plan, "rb") as handle:
        plan = tomllib.load(handle)
    constants = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.constant}

    # Read both netlists and the start placement
    log(f"reading {arguments.start}")
    start_netlist = Netlist(arguments.start)
    log(f"reading {arguments.changed}")
    changed_netlist = Netlist(arguments.changed)
    places = read_def(arguments.start_def)
    wanted = {cell for cell, _ in start_netlist.instances.values()} | \
        {cell for cell, _ in changed_netlist.instances.values()}
    log("reading the Liberty files")
    cells = read_liberty(arguments.liberty, wanted, arguments.cache)
    start = Model(start_netlist, cells, constants)
    changed = Model(changed_netlist, cells, constants)
    for model in (start, changed):
        for key in list(model.sinks):
            if any(re.fullmatch(pattern, key) for pattern in arguments.ignore):
                del model.sinks[key]
    log(f"start: {len(start.gates)} gates, {len(start.sinks)} compare points; "
        f"changed: {len(changed.gates)} gates, {len(changed.sinks)} compare points")

    # Compare points that the change reaches, with the new register at 0
    # and at random
    register = plan["register"]
    new_key = register["changed"]
    if not any(kind[0] == "state" and kind[1] == new_key for kind in changed.sources.values()):
        sys.exit(f"spare_eco: the changed netlist has no register {new_key}")
    vectors = vector_source(arguments.seed)

    def held_vectors(key):
        return 0 if key == "state:" + new_key else vectors(key)

    start_values = start.simulate(vectors)
    changed_values = changed.simulate(vectors)
    changed_held = changed.simulate(held_vectors)
    missing = sorted(key for key in changed.sinks if key not in start.sinks and not key.startswith(new_key + "/"))
    if missing:
        sys.exit(f"spare_eco: {len(missing)} compare points of the changed netlist are missing, such as {missing[:5]}")
    differing = sorted(key for key in changed.sinks if key in start.sinks
                       and changed_values[changed.sinks[key]] != start_values[start.sinks[key]])
    differing_held = sorted(key for key in changed.sinks if key in start.sinks
                            and changed_held[changed.sinks[key]] != start_values[start.sinks[key]])
    log(f"{len(differing)} compare points differ, {len(differing_held)} of them with {new_key} at 0")
    for key in differing:
        log(f"  differs: {key}{' (also with the register at 0)' if key in differing_held else ''}")

    # Spare cells of the start layout, by group
    groups = {}
    ties = {}
    driver_instance = {}
    pin_count = {}
    for name, (cell, pins) in start_netlist.instances.items():
        for net in pins.values():
            pin_count[net] = pin_count.get(net, 0) + 1
        for pin, net in pins.items():
            if pin in OUTPUTS or cell.startswith("fake") and pin.startswith("rd_out"):
                driver_instance[net] = name
        tie = TIE.match(name)
        if tie:
            ties[(int(tie.group(1)), "high" if tie.group(2) == "hi" else "low")] = pins.get("H") or pins.get("L")
            continue
        match = SPARE.match(name)
        if not match:
            continue
        if name not in places:
            sys.exit(f"spare_eco: spare {name} is not in the start DEF")
        groups.setdefault(int(match.group(1)), []).append(name)
    log(f"{sum(len(members) for members in groups.values())} spare cells in {len(groups)} groups")

    def spare_place(name):
        _, x, y, _ = places[name]
        return (x, y)

    def driver_place(net):
        name = driver_instance.get(net)
        if name in places:
            return spare_place(name)
        return None

    def nearest_pin(net, near):
        """The place of the net's driver or load nearest to a point."""
        points = [driver_place(net)] + [spare_place(gate.rsplit("/", 1)[0]) for gate, _ in start.loads.get(net, [])
                                        if gate.rsplit("/", 1)[0] in places]
        points = [point for point in points if point]
        if near is None or not points:
            return driver_place(net)
        return min(points, key=lambda point: distance(point, near))

    signals = Signals(plan.get("signals", {}), start, vectors)

    # Existing nets by value, for queries
    by_value = {}
    for net in start.order:
        if net in start.driver or net in start.sources:
            by_value.setdefault(start_values[net], []).append(net)
    proved = {}

    def find_net(name, near):
        """The existing net nearest to a point that holds a signal, proved."""
        node = signals.node(name)
        nets = sorted(candidates(name), key=lambda net: (distance(nearest_pin(net, near), near), net))
        if not nets:
            sys.exit(f"spare_eco: no net of the start netlist holds {name}")
        for net in nets:
            key = (name, net)
            if key not in proved:
                proved[key] = prove_net(start, net, signals, node)
            if proved[key]:
                return net
        sys.exit(f"spare_eco: no candidate net for {name} was proved ({len(nets)} tried)")

    # Pins that move: each found in the fan-in of its compare point
    reconnects = []
    for item in plan.get("reconnect", []):
        sink = start.sinks.get(item["point"])
        if sink is None:
            sys.exit(f"spare_eco: no compare point {item['point']} in the start netlist")
        node = signals.node(item["net"])
        value = signals.value(node)
        cone = set()
        stack = [sink]
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            gate = start.gates.get(start.driver.get(net))
            if gate and net not in start.sources:
                stack.extend(i for i in gate[1] if i is not None)
        matches = []
        for net in cone:
            if start_values.get(net) != value:
                continue
            for gate_name, pin in start.loads.get(net, []):
                instance = gate_name.rsplit("/", 1)[0]
                cell = start.netlist.instances[instance][0]
                if start.gates[gate_name][2] not in cone:
                    continue
                if "cell" in item and not cell.startswith(item["cell"]):
                    continue
                if "pin" in item and pin != item["pin"]:
                    continue
                matches.append((instance, pin, net))
        matches = sorted(set(matches))
        if len(matches) != 1:
            sys.exit(f"spare_eco: {len(matches)} pins match reconnect {item}: {matches[:5]}")
        instance, pin, net = matches[0]
        if not prove_net(start, net, signals, node):
            sys.exit(f"spare_eco: net {net} on {instance}/{pin} does not hold {item['net']}")
        reconnects.append({"instance": instance, "pin": pin, "from": net, "to": item["to"],
                           "point": item["point"], "place": spare_place(instance)})
        log(f"reconnect {instance}/{pin}: from {net} ({item['net']}) to {item['to']}")

    # Assign spares: each gate takes the nearest free spare of its function,
    # near the centre of the pins that it joins. Two passes, so that gates
    # that feed other new gates see where those went.
    gates = plan.get("gate", [])
    new_nets = {gate["output"] for gate in gates} | {register["d"], register["qn"]}
    for gate in gates:
        if gate["function"] not in REALIZATIONS:
            sys.exit(f"spare_eco: no spare serves {gate['function']}")

    candidate_cache = {}

    def candidates(name):
        """Nets that hold a signal on the patterns, the displaced ones alone if any do."""
        if name not in candidate_cache:
            value = signals.value(signals.node(name))
            nets = [net for net in by_value.get(value, [])
                    if not SPARE.match(driver_instance.get(net, "")) and driver_place(net)]
            displaced = [net for net in nets if net in {item["from"] for item in reconnects}]
            candidate_cache[name] = displaced or nets
        return candidate_cache[name]

    def pin_distance(name, point):
        nets = candidates(name)
        if not nets:
            sys.exit(f"spare_eco: no net of the start netlist holds {name}")
        return min(distance(nearest_pin(net, point), point) for net in nets)

    flops = [name for members in groups.values() for name in members if SPARE.match(name).group(2) == "dff"]
    # A leaf net of its own has two pins: its buffer's output and the flop
    own_leaf = [name for name in flops if pin_count.get(start_netlist.instances[name][1]["CLK"]) == 2]
    if not own_leaf:
        sys.exit("spare_eco: no spare flop has a clock leaf of its own")
    options_of = {"register": [(name, None, None, None) for name in own_leaf]}
    for gate in gates:
        options_of[gate["output"]] = [(name, master, pin_map, fixed)
                                      for master, pin_map, fixed in REALIZATIONS[gate["function"]]
                                      for members in groups.values() for name in members
                                      if start_netlist.instances[name][0].split("_ASAP7")[0] == master]
    driver_of = {gate["output"]: gate["output"] for gate in gates}
    driver_of[register["qn"]] = "register"

    def cost(item, point, places_now):
        """Wire from a spare at a point to the pins that it joins, each new
        net to its far end and each existing net to its nearest pin."""
        total = 0.0
        if item == "register":
            ends = [places_now.get(driver_of.get(register["d"]))]
            ends += [places_now.get(g["output"]) for g in gates if register["qn"] in g["inputs"]]
            return sum(distance(point, end) for end in ends if end)
        gate = next(g for g in gates if g["output"] == item)
        ends = [r["place"] for r in reconnects if r["to"] == item]
        ends += [places_now.get(g["output"]) for g in gates if item in g["inputs"]]
        if item == register["d"]:
            ends.append(places_now.get("register"))
        for name in gate["inputs"]:
            if name in new_nets:
                ends.append(places_now.get(driver_of[name]))
            else:
                total += pin_distance(name, point)
        return gate.get("weight", 1.0) * (total + sum(distance(point, end) for end in ends if end))

    # Start each at the spare nearest the moved pins, then move one at a
    # time to its cheapest free spare until none moves
    middle = centre([r["place"] for r in reconnects])
    assignment = {}
    for item, options in options_of.items():
        taken = {choice[0] for choice in assignment.values()}
        assignment[item] = min((o for o in options if o[0] not in taken),
                               key=lambda o: distance(spare_place(o[0]), middle))
    def total_cost(trial):
        places_trial = {key: spare_place(choice[0]) for key, choice in trial.items()}
        return sum(cost(key, places_trial[key], places_trial) for key in trial)

    # Each sweep tries every free spare for each item, and every swap of
    # two items whose spares serve both
    for sweep in range(50):
        moved = 0
        for item, options in options_of.items():
            owner = {choice[0]: key for key, choice in assignment.items()}
            best_total = total_cost(assignment)
            best_trial = None
            for option in options:
                trial = dict(assignment)
                other = owner.get(option[0])
                if other == item:
                    continue
                if other is not None:
                    swap = next((o for o in options_of[other] if o[0] == assignment[item][0]), None)
                    if swap is None:
                        continue
                    trial[other] = swap
                trial[item] = option
                value = total_cost(trial)
                if value < best_total - 1e-6:
                    best_total, best_trial = value, trial
            if best_trial:
                assignment = best_trial
                moved += 1
        if not moved:
            break
    places_now = {key: spare_place(choice[0]) for key, choice in assignment.items()}
    total = sum(cost(item, places_now[item], places_now) for item in assignment)
    log(f"spares chosen in {sweep + 1} sweeps, {total:.1f} um of wire to their pins, counted from both ends")
    result = {"register": assignment["register"][0]}
    for gate in gates:
        name, master, pin_map, fixed = assignment[gate["output"]]
        result[gate["output"]] = {"spare": name, "master": master, "pins": pin_map, "fixed": fixed,
                                  "wire": cost(gate["output"], places_now[gate["output"]], places_now)}
    assignment = result
    flop = assignment["register"]
    log(f"register {new_key}: spare flop {flop} at {spare_place(flop)}")

    # Nets for each gate input, each taken near the spare that reads it
    net_of = {}
    if register["d"] not in {gate["output"] for gate in gates}:
        sys.exit(f"spare_eco: no gate drives the register's input {register['d']}")
    for output in new_nets:
        net_of[output] = f"{arguments.prefix}_{output}"
    connections = []
    for gate in gates:
        item = assignment[gate["output"]]
        spare = item["spare"]
        group = int(SPARE.match(spare).group(1))
        pins = {}
        for pin, index in item["pins"].items():
            name = gate["inputs"][index]
            pins[pin] = net_of[name] if name in new_nets else find_net(name, spare_place(spare))
        for pin, tie in item["fixed"].items():
            pins[pin] = ties[(group, tie)]
        _, start_pins = start_netlist.instances[spare]
        left = {pin: net for pin, net in start_pins.items() if pin not in pins and pin != OUTPUT_PIN}
        connections.append({"spare": spare, "master": start_netlist.instances[spare][0], "function": gate["function"],
                            "output": net_of[gate["output"]], "inputs": pins, "left_on_ties": left,
                            "place": spare_place(spare), "wire_estimate_um": round(item["wire"], 2)})
        log(f"{gate['output']}: {gate['function']} on {spare} ({start_netlist.instances[spare][0]}) at "
            f"{spare_place(spare)}, {item['wire']:.1f} um to the pins that it joins")
    for item in reconnects:
        item["to_net"] = net_of[item["to"]] if item["to"] in new_nets else find_net(item["to"], item["place"])

    # Apply the patch to a copy of the start netlist
    patched = copy.deepcopy(start_netlist)
    tie_nets = set()
    for item in connections:
        cell, pins = patched.instances[item["spare"]]
        for pin, net in item["inputs"].items():
            if pins.get(pin) != net:
                tie_nets.add(pins.get(pin))
            pins[pin] = net
        pins[OUTPUT_PIN] = item["output"]
    cell, pins = patched.instances[flop]
    tie_nets.add(pins.get("D"))
    pins["D"] = net_of[register["d"]]
    pins["QN"] = net_of[register["qn"]]
    for item in reconnects:
        cell, pins = patched.instances[item["instance"]]
        pins[item["pin"]] = item["to_net"]
    tie_nets.discard(None)

    # Every net that loses a pin must keep a load, so that no start cell is
    # left without one
    loads_left = {}
    for name, (cell, pins) in patched.instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads_left[net] = loads_left.get(net, 0) + 1
    for item in reconnects:
        if not loads_left.get(item["from"]):
            sys.exit(f"spare_eco: {item['from']} is left without a load once {item['instance']}/{item['pin']} moves")

    # Prove every compare point that the patch reaches, with the spare flop
    # taken for the new register
    check = Model(patched, cells, constants, registers={flop: new_key})
    for key in list(check.sinks):
        if any(re.fullmatch(pattern, key) for pattern in arguments.ignore):
            del check.sinks[key]
    roots = set(net_of.values()) | {item["to_net"] for item in reconnects}
    reach = check.fanout(roots) | roots
    reached = sorted(key for key, net in check.sinks.items() if net in reach)
    failed = []
    for key in reached:
        if key not in changed.sinks:
            sys.exit(f"spare_eco: the patch reaches {key}, which the changed netlist lacks")
        if not prove_pair(changed, changed.sinks[key], check, check.sinks[key]):
            failed.append(key)
    log(f"{len(reached)} compare points reached by the patch, {len(failed)} not proved equal")
    if failed:
        sys.exit(f"spare_eco: compare points not proved: {failed[:10]}")
    unreached = sorted(set(differing) - set(reached))
    if unreached:
        sys.exit(f"spare_eco: the patch misses {len(unreached)} differing compare points: {unreached[:10]}")

    # Every compare point on fresh patterns too
    for seed in (arguments.seed, "check-a", "check-b"):
        check_vectors = vector_source(seed)
        check_values = check.simulate(check_vectors)
        reference = changed.simulate(check_vectors)
        wrong = sorted(key for key in changed.sinks
                       if key in check.sinks and reference[changed.sinks[key]] != check_values[check.sinks[key]])
        absent = sorted(key for key in changed.sinks if key not in check.sinks)
        if wrong or absent:
            sys.exit(f"spare_eco: the patched netlist differs on patterns {seed} at {len(wrong)} compare points "
                     f"({wrong[:5]}), {len(absent)} missing ({absent[:5]})")
    log(f"proofs: {PROOFS}")
    log("the patched start netlist matches the changed netlist at every compare point on three pattern sets")

    # Nets that the route must change: new nets, nets that lose or gain a
    # pin, and the tie nets that spare inputs leave
    changed_nets = set(net_of.values()) | tie_nets
    for item in reconnects:
        changed_nets.add(item["from"])
        changed_nets.add(item["to_net"])
    for item in connections:
        for net in item["inputs"].values():
            changed_nets.add(net)
    changed_nets = sorted(net for net in changed_nets if net not in ("clk",))
    log(f"{len(connections)} spares and the flop used, {len(reconnects)} pins moved, "
        f"{len(changed_nets)} nets to route ({len(net_of)} new, {len(tie_nets)} tie nets)")

    summary = {"differing": differing, "differing_with_register_at_0": differing_held, "register": {
        "changed": new_key, "spare": flop, "clock": start_netlist.instances[flop][1]["CLK"], "place": spare_place(flop),
        "D": net_of[register["d"]], "QN": net_of[register["qn"]], "tie": start_netlist.instances[flop][1].get("D")},
        "spares": connections, "reconnects": reconnects, "new_nets": sorted(net_of.values()),
        "tie_nets": sorted(tie_nets), "nets_to_route": changed_nets, "reached": reached, "proofs": PROOFS}
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    write_tcl(arguments.tcl, summary)
    with open(arguments.unscanned, "w") as handle:
        handle.write(f"{flop} {new_key}\n")
    with open(arguments.used, "w") as handle:
        handle.write("".join(f"{item['spare']}\n" for item in connections) + f"{flop}\n")


def prove_pair(first, first_net, second, second_net):
    variables = set()
    lines = []
    a = first.smt_cone(first_net, "A", variables, lines, set())
    b = second.smt_cone(second_net, "B", variables, lines, set())
    text = ["(push 1)"] + [f"(declare-const {name} Bool)" for name in sorted(variables)] + lines
    text += [f"(assert (not (= {a} {b})))", "(check-sat)", "(pop 1)"]
    process = solver()
    process.stdin.write("\n".join(text) + "\n")
    process.stdin.flush()
    result = process.stdout.readline().strip()
    PROOFS["run"] += 1
    PROOFS["equal" if result == "unsat" else "differ" if result == "sat" else "undecided"] += 1
    return result == "unsat"


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, summary):
    with open(path, "w") as handle:
        handle.write("# Spare-cell patch, written by scripts/spare_eco.py\n")
        handle.write(f"set eco_new_nets [list {' '.join(tcl_word(n) for n in summary['new_nets'])}]\n")
        handle.write(f"set eco_tie_nets [list {' '.join(tcl_word(n) for n in summary['tie_nets'])}]\n")
        handle.write(f"set eco_route_nets [list {' '.join(tcl_word(n) for n in summary['nets_to_route'])}]\n")
        handle.write("set eco_connections [list \\\n")
        for item in summary["spares"]:
            for pin, net in sorted(item["inputs"].items()):
                handle.write(f"    [list {tcl_word(item['spare'])} {pin} {tcl_word(net)}] \\\n")
            handle.write(f"    [list {tcl_word(item['spare'])} Y {tcl_word(item['output'])}] \\\n")
        register = summary["register"]
        handle.write(f"    [list {tcl_word(register['spare'])} D {tcl_word(register['D'])}] \\\n")
        handle.write(f"    [list {tcl_word(register['spare'])} QN {tcl_word(register['QN'])}] \\\n")
        for item in summary["reconnects"]:
            handle.write(f"    [list {tcl_word(item['instance'])} {item['pin']} {tcl_word(item['to_net'])}] \\\n")
        handle.write("]\n")
        handle.write(f"set eco_spares [list {' '.join(tcl_word(i['spare']) for i in summary['spares'])} "
                     f"{tcl_word(register['spare'])}]\n")


if __name__ == "__main__":
    main()
