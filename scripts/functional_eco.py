#!/usr/bin/env python3
"""Functional ECO patch finder"""

import argparse
import time
import gzip
import json
import os
import random
import re
import sys
from collections import defaultdict

# Patterns: groups of 256 with ones at different densities, so that wide
# decodes and their complements are exercised
GROUP = 256
DENSITIES = [(1, 1), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1), (5, 0), (5, 1)] * 4
WIDTH = GROUP * len(DENSITIES)
MASK = (1 << WIDTH) - 1


STARTED = time.time()


def log(message):
    print(f"functional_eco: {time.time() - STARTED:6.1f} s: {message}", flush=True)


# Read the cells' pins and functions
def read_liberty(paths, wanted, cache=None):
    if cache:
        try:
            with open(cache) as handle:
                stored = json.load(handle)
            if set(wanted) <= set(stored):
                return stored
        except (OSError, ValueError):
            pass
    cells = read_liberty_files(paths, wanted)
    if cache:
        with open(cache, "w") as handle:
            json.dump(cells, handle)
    return cells


def read_liberty_files(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells or name not in wanted:
                continue
            body = group_body(text, match.end() - 1)
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            pins = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                top = strip_groups(group_body(body, pin_match.end() - 1))
                direction = re.search(r"direction\s*:\s*\"?(\w+)", top)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", top)
                pins[pin_match.group(1)] = (direction.group(1) if direction else "input",
                                            function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def strip_groups(body):
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


# Turn a Liberty function into a Python function of bit vectors
def compile_function(expression, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()]|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"({parse_unary()} ^ M)"
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(expression)
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            if token not in inputs:
                raise ValueError(f"{expression}: unknown pin {token}")
            value = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            value = f"({value} ^ M)"
        return value

    body = parse_or()
    if position != len(tokens):
        raise ValueError(expression)
    return eval(f"lambda v, M={MASK}: {body}")


# Turn a Liberty function into an SMT-LIB term over its input terms
def smt_function(expression, terms):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()]|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"(or {left} {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"(xor {left} {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"(and {left} {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(not {parse_unary()})"
        elif token == "(":
            value = parse_or()
            take()
        elif token == "0":
            value = "false"
        elif token == "1":
            value = "true"
        else:
            value = terms[token]
        while peek() == "'":
            take()
            value = f"(not {value})"
        return value

    return parse_or()


# Read a flat gate-level netlist
class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in split_statements(text):
            words = statement.split(None, 1)
            if not words or words[0] in ("module", "endmodule", "wire", "supply0", "supply1"):
                continue
            if words[0] in ("input", "output", "inout"):
                self.declare(words[0], words[1])
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.assigns.append((net_name(left), net_name(right)))
            else:
                self.instance(statement)

    def declare(self, direction, rest):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, flags=re.S)
        names = match.group(3) if match else rest
        for name in names.split(","):
            name = net_name(name)
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if direction == "input" else self.outputs).extend(bits)

    def instance(self, statement):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"unread statement: {statement[:80]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", body):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                parts = [net_name(part) for part in split_concatenation(net[1:-1])]
                for index, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{index}]"] = part
            else:
                pins[pin] = net_name(net)
        self.instances[net_name(name)] = (cell, pins)


def split_statements(text):
    statements = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return statements


def split_concatenation(text):
    parts = []
    current = ""
    escaped = False
    for char in text:
        if escaped:
            current += char
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current += char
        elif char == ",":
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def constant(net):
    match = re.fullmatch(r"\d*'[bh]([01])", net)
    return int(match.group(1)) if match else None


COMPILED = {}


# The combinational logic of a netlist between its boundary values
class Model:
    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.driver = {}
        self.gates = {}
        self.sources = {}
        self.sinks = {}
        self.loads = defaultdict(list)
        self.cell_of = {}
        for name, (cell, pins) in netlist.instances.items():
            self.add_instance(name, cell, pins)
        for index, (left, right) in enumerate(netlist.assigns):
            gate = f"assign{index}/Y"
            self.gates[gate] = ("assign", [right], left, None)
            self.driver[left] = gate
            self.loads[right].append((gate, "A"))
        for port in netlist.inputs:
            self.sources[port] = ("port", port)
        for port in netlist.outputs:
            self.sinks[f"port:{port}"] = port
        self.order = self.topological_order()
        self.rank = {net: index for index, net in enumerate(self.order)}

    def add_instance(self, name, cell, pins):
        self.cell_of[name] = cell
        info = self.cells.get(cell)
        if info is None:
            if not pins:
                return
            if not cell.startswith(("fakeram", "fakeregfile")):
                raise ValueError(f"cell {cell} of {name} has no Liberty view")
            for pin, net in pins.items():
                if re.match(r"\w+_out\b", pin):
                    self.sources[net] = ("macro", f"{name}/{pin}")
                elif not re.match(r"(clk|rclk|wclk)$", pin):
                    self.sinks[f"{name}/{pin}"] = net
            return
        outputs = [pin for pin, (direction, _) in info["pins"].items() if direction == "output"]
        inputs = [pin for pin, (direction, _) in info["pins"].items() if direction == "input"]
        if info["sequential"]:
            key = register_key(name)
            for pin in outputs:
                if pin in pins:
                    function = (info["pins"][pin][1] or "").strip()
                    self.sources[pins[pin]] = ("state", key, function.startswith("IQN"))
            for pin in inputs:
                if pin in pins and pin in ("D", "ENA"):
                    self.sinks[f"{key}/{pin}"] = pins[pin]
            return
        for pin in outputs:
            if pin not in pins:
                continue
            function = info["pins"][pin][1]
            if function is None:
                self.sources[pins[pin]] = ("macro", f"{name}/{pin}")
                continue
            compiled = COMPILED.get((cell, pin))
            if compiled is None:
                compiled = COMPILED[(cell, pin)] = compile_function(function, inputs)
            self.gates[f"{name}/{pin}"] = (cell, [pins.get(p) for p in inputs], pins[pin], compiled)
            self.driver[pins[pin]] = f"{name}/{pin}"
            for p in inputs:
                if p in pins:
                    self.loads[pins[p]].append((f"{name}/{pin}", p))

    def topological_order(self):
        order = []
        state = {}
        nets = list(self.sources) + list(self.driver) + list(self.sinks.values())
        for start in nets:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    if state.get(net) == 1:
                        state[net] = 2
                        order.append(net)
                    continue
                if net in state:
                    continue
                state[net] = 1
                stack.append((net, True))
                if net in self.sources:
                    continue
                gate = self.gates.get(self.driver.get(net))
                if gate:
                    for item in gate[1]:
                        if item is not None and item not in state:
                            stack.append((item, False))
        return order

    def source_value(self, net, vectors):
        value = constant(net)
        if value is not None:
            return MASK if value else 0
        kind = self.sources.get(net)
        if kind is None:
            return 0
        if kind[0] == "port":
            if kind[1] in self.constants:
                return MASK if self.constants[kind[1]] else 0
            return vectors("port:" + kind[1])
        if kind[0] == "state":
            value = vectors("state:" + kind[1])
            return value ^ MASK if kind[2] else value
        return vectors("macro:" + kind[1])

    def evaluate(self, net, values):
        gate = self.gates.get(self.driver.get(net))
        if gate is None:
            return 0
        cell, inputs, _, function = gate
        if cell == "assign":
            return values.get(inputs[0], 0)
        return function([values.get(item, 0) if item is not None else 0 for item in inputs])

    def simulate(self, vectors):
        values = {}
        for net in self.order:
            if net in self.sources or constant(net) is not None:
                values[net] = self.source_value(net, vectors)
            else:
                values[net] = self.evaluate(net, values)
        return values

    def smt_cone(self, net, prefix, variables, lines, done, zero=(), substitute=None):
        """Define net and its fan-in cone as SMT-LIB functions; return its term."""
        substitute = substitute or {}
        stack = [net]
        while stack:
            item = stack[-1]
            name = f"|{prefix}:{item}|"
            if name in done:
                stack.pop()
                continue
            if item in substitute:
                lines.append(f"(define-fun {name} () Bool {substitute[item]})")
                done.add(name)
                stack.pop()
                continue
            fixed = constant(item)
            kind = self.sources.get(item)
            if fixed is not None or kind is not None or self.driver.get(item) not in self.gates:
                if fixed is not None:
                    term = "true" if fixed else "false"
                elif kind is None:
                    term = "false"
                elif kind[0] == "port" and kind[1] in self.constants:
                    term = "true" if self.constants[kind[1]] else "false"
                else:
                    key = {"port": "port:", "state": "state:", "macro": "macro:"}[kind[0]] + kind[1]
                    if key[6:] in zero and kind[0] == "state":
                        base = "false"
                    else:
                        base = f"|{key}|"
                        variables.add(base)
                    term = f"(not {base})" if kind[0] == "state" and kind[2] else base
                lines.append(f"(define-fun {name} () Bool {term})")
                done.add(name)
                stack.pop()
                continue
            cell, inputs, _, _ = self.gates[self.driver[item]]
            pending = [i for i in inputs if i is not None and f"|{prefix}:{i}|" not in done]
            if pending:
                stack.extend(pending)
                continue
            if cell == "assign":
                term = f"|{prefix}:{inputs[0]}|"
            else:
                info = self.cells[cell]
                pin = self.driver[item].rsplit("/", 1)[1]
                pins = [p for p, (direction, _) in info["pins"].items() if direction == "input"]
                terms = {p: (f"|{prefix}:{i}|" if i is not None else "false") for p, i in zip(pins, inputs)}
                term = smt_function(info["pins"][pin][1], terms)
            lines.append(f"(define-fun {name} () Bool {term})")
            done.add(name)
            stack.pop()
        return f"|{prefix}:{net}|"

    def fanout(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            for gate_name, _ in self.loads.get(net, []):
                output = self.gates[gate_name][2]
                if output not in seen:
                    seen.add(output)
                    stack.append(output)
        return seen

    def resimulate(self, base, overrides):
        values = dict(base)
        values.update(overrides)
        cone = sorted(self.fanout(overrides) - set(overrides), key=lambda net: self.rank.get(net, 0))
        for net in cone:
            values[net] = self.evaluate(net, values)
        return values


PROOFS = {"run": 0, "equal": 0, "differ": 0, "undecided": 0}


SOLVER = {}


def solver():
    """One SMT solver process, kept for every proof of the run."""
    import subprocess
    if "process" not in SOLVER:
        SOLVER["process"] = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                             text=True, bufsize=1)
        SOLVER["process"].stdin.write("(set-option :timeout 60000)\n")
    return SOLVER["process"]


def prove_equal(first, first_net, second, second_net, invert=False, zero=(), substitute=None):
    """Prove with an SMT solver that two nets of two models are equal.

    substitute maps nets of the second model to (net of the first, polarity):
    the second model then reads the first one's function at those nets."""
    variables = set()
    lines = []
    done = set()
    a = first.smt_cone(first_net, "A", variables, lines, done, zero)
    if second is None:
        b = "true" if second_net else "false"
    else:
        terms = {}
        for net, (first_point, polarity) in (substitute or {}).items():
            term = first.smt_cone(first_point, "A", variables, lines, done)
            terms[net] = f"(not {term})" if polarity else term
        b = second.smt_cone(second_net, "B", variables, lines, set(), substitute=terms)
    text = ["(push 1)"] + [f"(declare-const {name} Bool)" for name in sorted(variables)] + lines
    text.append(f"(assert (not (= {a} {'(not ' + b + ')' if invert else b})))")
    text.append("(check-sat)")
    text.append("(pop 1)")
    process = solver()
    process.stdin.write("\n".join(text) + "\n")
    process.stdin.flush()
    result = process.stdout.readline().strip()
    PROOFS["run"] += 1
    if result == "unsat":
        PROOFS["equal"] += 1
        return True
    if result == "sat":
        PROOFS["differ"] += 1
        return False
    PROOFS["undecided"] += 1
    return False


def vector_source(seed):
    cache = {}

    def vectors(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            value = 0
            for group, (count, dense) in enumerate(DENSITIES):
                word = (1 << GROUP) - 1 if count > 1 or not dense else 0
                if count == 1:
                    word = generator.getrandbits(GROUP)
                else:
                    for _ in range(count):
                        bits = generator.getrandbits(GROUP)
                        word = word | bits if dense else word & bits
                value |= word << (group * GROUP)
            cache[key] = value
        return cache[key]
    return vectors


def main():
    parser = argparse.ArgumentParser(description="Find a functional patch of a routed netlist")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--changed", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--new-register", action="append", default=[], help="regular expression")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE in function mode")
    parser.add_argument("--ignore", action="append", default=[],
                        help="regular expression of compare points that the layout adds, such as scan outputs")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--summary", required=True, help="JSON patch")
    parser.add_argument("--tcl", required=True, help="the patch as Tcl lists for the layout script")
    parser.add_argument("--cache", help="JSON copy of the cells read, kept between runs")
    arguments = parser.parse_args()

    constants = {}
    for item in arguments.constant:
        port, value = item.split("=")
        constants[port] = int(value)

    log(f"reading {arguments.start}")
    start_netlist = Netlist(arguments.start)
    log(f"reading {arguments.changed}")
    changed_netlist = Netlist(arguments.changed)
    wanted = {cell for cell, _ in start_netlist.instances.values()} | \
        {cell for cell, _ in changed_netlist.instances.values()} | {"INVx1_ASAP7_75t_L"}
    log("reading the Liberty files")
    cells = read_liberty(arguments.liberty, wanted, arguments.cache)
    start = Model(start_netlist, cells, constants)
    changed = Model(changed_netlist, cells, constants)
    log(f"start: {len(start.gates)} gates, {len(start.sinks)} compare points; "
        f"changed: {len(changed.gates)} gates, {len(changed.sinks)} compare points")

    for model in (start, changed):
        for key in list(model.sinks):
            if any(re.fullmatch(pattern, key) for pattern in arguments.ignore):
                del model.sinks[key]

    new_registers = set()
    for pattern in arguments.new_register:
        matches = {kind[1] for kind in changed.sources.values() if kind[0] == "state" and re.fullmatch(pattern, kind[1])}
        if not matches:
            sys.exit(f"functional_eco: no register of the changed netlist matches {pattern}")
        new_registers |= matches
    log(f"new registers: {', '.join(sorted(new_registers))}")

    missing = sorted(key for key in changed.sinks if key not in start.sinks
                     and key.split("/")[0] not in new_registers)
    if missing:
        sys.exit(f"functional_eco: {len(missing)} compare points missing in the start netlist, such as {missing[:5]}")

    vectors = vector_source(arguments.seed)

    def old_vectors(key):
        if key.startswith("state:") and key[6:] in new_registers:
            return 0
        return vectors(key)

    log("simulating both netlists")
    start_values = start.simulate(vectors)
    changed_values = changed.simulate(vectors)
    changed_old = changed.simulate(old_vectors)

    def differing_points(values):
        return {key for key in changed.sinks if key in start.sinks
                and changed_values[changed.sinks[key]] != values[start.sinks[key]]}

    differing = differing_points(start_values)
    log(f"{len(differing)} compare points differ")
    for key in sorted(differing)[:60]:
        log(f"  {key}")

    # Start nets by value, earliest in the logic first
    by_value = defaultdict(list)
    for net in start.order:
        if net in start.driver or net in start.sources:
            by_value[start_values[net]].append(net)

    # Patch points: start nets that hold the old value of a changed net that
    # depends on a new register. Each is tried in the changed netlist's order,
    # and kept when it leaves fewer compare points differing and breaks none.
    dependent = [net for net in changed.order if net in changed.driver
                 and changed_values[net] != changed_old[net]]
    points = {}
    current = set(differing)
    current_values = start_values
    tried = 0
    for net in dependent:
        if not current:
            break
        old = changed_old[net]
        if old in (0, MASK):
            continue
        for polarity in (0, 1):
            for start_net in by_value.get(old ^ (MASK if polarity else 0), []):
                if start_net not in start.driver or start_net in points:
                    continue
                tried += 1
                value = changed_values[net] ^ (MASK if polarity else 0)
                overrides = {key: item[2] for key, item in points.items()}
                overrides[start_net] = value
                values = start.resimulate(start_values, overrides)
                result = differing_points(values)
                if result < current and prove_equal(changed, net, start, start_net, invert=bool(polarity),
                                                     zero=new_registers):
                    points[start_net] = (net, polarity, value)
                    current = result
                    log(f"patch point {start_net} takes changed net {net}"
                        f"{' inverted' if polarity else ''}: {len(current)} compare points still differ")
    log(f"{tried} patch points tried, {len(points)} kept, {len(current)} compare points left to rebuild")

    # Prove every compare point that the patch points reach. Where one fails,
    # the start logic also reads other nets that the change reaches: add
    # every net in its fan-in that holds the old value of a changed net, and
    # prove again.
    by_old = defaultdict(list)
    for net in dependent:
        by_old[changed_old[net]].append(net)

    def fan_in(net):
        seen = set()
        stack = [net]
        while stack:
            item = stack.pop()
            if item in seen or item in points:
                continue
            seen.add(item)
            gate = start.gates.get(start.driver.get(item))
            if gate and item not in start.sources:
                stack.extend(i for i in gate[1] if i is not None)
        return seen

    for attempt in range(6):
        substitute = {key: (item[0], item[1]) for key, item in points.items()}
        reach = start.fanout(points) | set(points)
        reached = [key for key, sink in start.sinks.items() if sink in reach and key in changed.sinks]
        failing = [key for key in reached
                   if not prove_equal(changed, changed.sinks[key], start, start.sinks[key], substitute=substitute)]
        log(f"saturation {attempt + 1}: {len(points)} patch points reach {len(reached)} compare points, "
            f"{len(failing)} not proved")
        if not failing:
            break
        added = 0
        for key in failing:
            for start_net in fan_in(start.sinks[key]):
                if start_net not in start.driver or start_net in points:
                    continue
                value = start_values[start_net]
                for polarity, lookup in ((0, value), (1, value ^ MASK)):
                    match = next((net for net in by_old.get(lookup, [])
                                  if prove_equal(changed, net, start, start_net, invert=bool(polarity),
                                                 zero=new_registers)), None)
                    if match:
                        points[start_net] = (match, polarity, changed_values[match] ^ (MASK if polarity else 0))
                        added += 1
                        break
        log(f"saturation {attempt + 1}: {added} patch points added")
        if not added:
            break
    current = set(failing) | {key for key in current if key not in reached}

    # Drop every patch point that the proofs do not need, latest first
    def all_proved(trial):
        if not trial:
            return False
        values = start.resimulate(start_values, {key: item[2] for key, item in trial.items()})
        if differing_points(values) - current:
            return False
        substitute = {key: (item[0], item[1]) for key, item in trial.items()}
        reach = start.fanout(trial) | set(trial)
        keys = [key for key, sink in start.sinks.items() if sink in reach and key in changed.sinks
                and key not in current]
        if set(keys) != set(reached) - current:
            return False
        return all(prove_equal(changed, changed.sinks[key], start, start.sinks[key], substitute=substitute)
                   for key in keys)

    if not failing:
        for start_net in sorted(points, key=lambda net: -start.rank.get(net, 0)):
            trial = {key: item for key, item in points.items() if key != start_net}
            if all_proved(trial):
                del points[start_net]
        log(f"{len(points)} patch points kept after pruning")

    # Nets that the patch may read: unchanged by the patch points
    blocked = start.fanout(points) | set(points)

    cells_out = []
    nets_out = []
    built = {}
    counter = {"cell": 0, "net": 0}
    register_nets = {}

    def new_net():
        counter["net"] += 1
        name = f"{arguments.prefix}_net_{counter['net']}"
        nets_out.append(name)
        return name

    def new_cell(master, connections, origin):
        counter["cell"] += 1
        name = f"{arguments.prefix}_cell_{counter['cell']}"
        cells_out.append({"name": name, "master": master, "connections": connections, "from": origin})
        return name

    for key in sorted(new_registers):
        register_nets[key] = new_net()

    point_nets = {start_net: new_net() for start_net in points}
    point_of = {item[0]: start_net for start_net, item in points.items() if item[1] == 0}

    def resolve(net, root=False, root_output=None):
        if not root and net in built:
            return built[net]
        fixed = constant(net)
        if fixed is not None:
            return f"tie{fixed}"
        kind = changed.sources.get(net)
        if kind and kind[0] == "state" and kind[1] in new_registers:
            if not kind[2]:
                sys.exit(f"functional_eco: new register {kind[1]} has a true output, which the patch does not build")
            return register_nets[kind[1]]
        if not root and net in point_of:
            return point_nets[point_of[net]]
        value = changed_values[net]
        if not root:
            for start_net in by_value.get(value, []):
                if start_net not in blocked and prove_equal(changed, net, start, start_net):
                    built[net] = start_net
                    return start_net
            if value in (0, MASK) and prove_equal(changed, net, None, 1 if value else 0):
                return f"tie{1 if value else 0}"
        gate_name = changed.driver.get(net)
        if gate_name is None:
            sys.exit(f"functional_eco: {net} has no driver in the changed netlist and no match in the start")
        cell, inputs, _, _ = changed.gates[gate_name]
        if cell == "assign":
            result = resolve(inputs[0])
            built[net] = result
            return result
        instance, pin = gate_name.rsplit("/", 1)
        _, pins = changed.netlist.instances[instance]
        output = root_output or new_net()
        connections = {pin: output}
        for input_pin, input_net in pins.items():
            if input_pin != pin:
                connections[input_pin] = resolve(input_net)
        new_cell(cell, connections, instance)
        built[net] = output
        return output

    moves = []
    for start_net, (net, polarity, _) in points.items():
        if polarity:
            source = resolve(net, root=True)
            new_cell("INVx1_ASAP7_75t_L", {"A": source, "Y": point_nets[start_net]}, "inverted patch point")
        else:
            resolve(net, root=True, root_output=point_nets[start_net])
        moves.append({"net": start_net, "to": point_nets[start_net]})

    reconnects = []
    rebuilt = set()

    def rebuild(keys):
        for key in sorted(keys):
            if key in rebuilt:
                continue
            log(f"rebuilding the input of {key}")
            rebuilt.add(key)
            reconnects.append({"point": key, "net": resolve(changed.sinks[key])})

    rebuild(current)

    registers = []
    for key in sorted(new_registers):
        for instance, (cell, pins) in changed.netlist.instances.items():
            if register_key(instance) == key:
                registers.append({"name": instance, "master": cell, "D": resolve(pins["D"]),
                                  "QN": register_nets[key]})

    # Prove every compare point that the patch reaches; rebuild the input of
    # any that differs, and prove again
    for attempt in range(4):
        patched = apply_patch(start.netlist, cells_out, moves, reconnects, registers, start)
        check_model = Model(patched, cells, constants)
        roots = set(point_nets.values()) | set(register_nets.values()) | \
            {item["net"] for item in reconnects}
        reached = check_model.fanout(roots) | roots
        points_reached = sorted(key for key, net in check_model.sinks.items() if net in reached and key in changed.sinks)
        failed = [key for key in points_reached
                  if not prove_equal(changed, changed.sinks[key], check_model, check_model.sinks[key])]
        log(f"round {attempt + 1}: {len(points_reached)} compare points reached by the patch, "
            f"{len(failed)} not proved equal")
        if not failed:
            break
        if set(failed) <= rebuilt:
            sys.exit(f"functional_eco: rebuilt compare points still differ: {failed[:5]}")
        rebuild(failed)
    else:
        sys.exit("functional_eco: the patch did not converge in four rounds")

    # Check the whole patched netlist on new patterns too
    for seed in (arguments.seed, "check-a", "check-b"):
        check_vectors = vector_source(seed)
        check_values = check_model.simulate(check_vectors)
        reference = changed.simulate(check_vectors)
        wrong = sorted(key for key in changed.sinks
                       if key in check_model.sinks and reference[changed.sinks[key]] != check_values[check_model.sinks[key]])
        absent = sorted(key for key in changed.sinks if key not in check_model.sinks)
        if wrong or absent:
            sys.exit(f"functional_eco: patched netlist differs on patterns {seed} at {len(wrong)} compare points "
                     f"({wrong[:5]}), {len(absent)} missing ({absent[:5]})")
    log(f"proofs: {PROOFS}")
    log("the patched start netlist matches the changed netlist at every compare point on three pattern sets")

    # Sweep the start cells that the patch leaves without a load
    already = set(dead_cells(start.netlist, cells, start))
    removed = [name for name in dead_cells(patched, cells, start) if name not in already]
    log(f"{len(already)} start cells had no load before the patch, which leaves {len(removed)} more: "
        f"{', '.join(removed)}")

    summary = {"differing": sorted(differing), "patch_points": {key: item[0] for key, item in points.items()},
               "cells": cells_out, "nets": nets_out, "moves": moves, "reconnects": reconnects,
               "registers": registers, "removed": removed, "proofs": PROOFS}
    write_tcl(arguments.tcl, start, cells_out, nets_out, moves, reconnects, registers, removed)
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    log(f"{len(cells_out)} new gates, {len(registers)} new registers, {len(moves)} nets whose loads move, "
        f"{len(reconnects)} register inputs reconnected")


# Combinational start cells whose outputs drive nothing, repeated until none
def dead_cells(patched, cells, start):
    loads = defaultdict(int)
    outputs = {}
    for name, (cell, pins) in patched.instances.items():
        info = cells.get(cell)
        directions = {pin: direction for pin, (direction, _) in info["pins"].items()} if info else {}
        outs = []
        for pin, net in pins.items():
            if directions.get(pin) == "output":
                outs.append(net)
            else:
                loads[net] += 1
        if info and not info["sequential"] and name in start.netlist.instances:
            outputs[name] = outs
    for port in patched.outputs:
        loads[port] += 1
    for left, right in patched.assigns:
        loads[right] += 1
    removed = []
    changed = True
    while changed:
        changed = False
        for name, outs in list(outputs.items()):
            if outs and all(loads[net] == 0 for net in outs):
                removed.append(name)
                del outputs[name]
                changed = True
                for pin, net in patched.instances[name][1].items():
                    if net not in outs:
                        loads[net] -= 1
    return sorted(removed)


# Write the patch as Tcl lists
def write_tcl(path, start, cells_out, nets_out, moves, reconnects, registers, removed):
    def quote(text):
        return "{" + text + "}"

    def instance_of(key):
        for name in start.netlist.instances:
            if register_key(name) == key:
                return name
        raise ValueError(f"no start instance for {key}")

    lines = ["# Functional ECO patch, written by scripts/functional_eco.py", ""]
    lines.append("set eco_nets {" + " ".join(quote(net) for net in nets_out) + "}")
    lines.append("set eco_registers {")
    for register in registers:
        lines.append(f"    {{{quote(register['name'])} {register['master']} {quote(register['D'])} {quote(register['QN'])}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in cells_out:
        pins = " ".join(f"{pin} {quote(net)}" for pin, net in sorted(cell["connections"].items()))
        lines.append(f"    {{{cell['name']} {cell['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_moves {")
    for move in moves:
        lines.append(f"    {{{quote(move['net'])} {quote(move['to'])}}}")
    lines.append("}")
    lines.append("set eco_reconnects {")
    for item in reconnects:
        register, pin = item["point"].rsplit("/", 1)
        lines.append(f"    {{{quote(instance_of(register))} {pin} {quote(item['net'])}}}")
    lines.append("}")
    lines.append("set eco_removed {")
    for name in removed:
        lines.append(f"    {quote(name)}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Apply the patch to a copy of the start netlist, for the check
def apply_patch(netlist, cells_out, moves, reconnects, registers, start):
    class Copy:
        pass
    patched = Copy()
    patched.inputs = list(netlist.inputs)
    patched.outputs = list(netlist.outputs)
    patched.assigns = list(netlist.assigns)
    patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in netlist.instances.items()}
    moved = {move["net"]: move["to"] for move in moves}
    outputs = {}
    for name, (cell, pins) in patched.instances.items():
        for pin, net in pins.items():
            if net in moved and (name, pin) not in outputs:
                driver = start.driver.get(net, "")
                if driver != f"{name}/{pin}":
                    pins[pin] = moved[net]
    for cell in cells_out:
        patched.instances[cell["name"]] = (cell["master"], {pin: tie_net(net) for pin, net in cell["connections"].items()})
    for item in reconnects:
        register, pin = item["point"].rsplit("/", 1)
        if register.startswith("port:"):
            raise ValueError(f"output port {register} cannot be reconnected by the patch")
        for name, (cell, pins) in patched.instances.items():
            if register_key(name) == register and pin in pins:
                pins[pin] = tie_net(item["net"])
    for register in registers:
        patched.instances[register["name"]] = (register["master"], {"D": tie_net(register["D"]),
                                                                             "QN": register["QN"], "CLK": "clk"})
    return patched


def tie_net(net):
    return {"tie0": "1'b0", "tie1": "1'b1"}.get(net, net)


if __name__ == "__main__":
    # The search walks sets of net names, whose order follows Python's
    # string hashing, which is seeded anew in each process unless
    # PYTHONHASHSEED is set. Three runs on the same inputs gave three
    # different patches, so the script runs itself again with the seed fixed,
    # and the patch repeats exactly.
    if os.environ.get("PYTHONHASHSEED") != "0":
        os.environ["PYTHONHASHSEED"] = "0"
        os.execv(sys.executable, [sys.executable, "-B", *sys.argv])
    main()
