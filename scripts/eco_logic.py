"""Netlist logic for ECOs"""

import gzip
import json
import random
import re
import subprocess
import time
from collections import defaultdict

# Patterns: groups of 256 with ones at different densities, so that wide
# decodes and their complements are exercised
GROUP = 256
DENSITIES = [(1, 1), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1), (5, 0), (5, 1)] * 4
WIDTH = GROUP * len(DENSITIES)
MASK = (1 << WIDTH) - 1


STARTED = time.time()


def log(message):
    print(f"spare_eco: {time.time() - STARTED:6.1f} s: {message}", flush=True)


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
    def __init__(self, netlist, cells, constants, registers=None):
        self.netlist = netlist
        self.registers = registers or {}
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
            key = self.registers.get(name, register_key(name))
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


