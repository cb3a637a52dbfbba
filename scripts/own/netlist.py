"""Flat gate-level netlist reader."""

import re

STATEMENT_START = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", re.S)

SEQUENTIAL_PREFIXES = ("SDF", "DFF", "DHL", "DLL", "ICG", "fake")


class NetlistError(Exception):
    pass


def plain_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self._read()
        self._index()

    def _read(self):
        with open(self.path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise NetlistError(f"{self.path}: expected one module, found {len(modules)}")
        self.module, _, body = modules[0]

        # Split the body into statements
        for number, statement in enumerate(body.split(";")):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                if kind == "wire":
                    continue
                for name in names.split(","):
                    name = plain_name(name)
                    if msb is None:
                        self.ports[name] = kind
                    else:
                        step = 1 if int(lsb) >= int(msb) else -1
                        for bit in range(int(msb), int(lsb) + step, step):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.assigns.append((plain_name(assign.group(1)), plain_name(assign.group(2))))
                continue
            start = STATEMENT_START.match(statement)
            if not start:
                raise NetlistError(f"{self.path}: statement {number} not understood: {statement.strip()[:120]}")
            master, name = plain_name(start.group(1)), plain_name(start.group(2))
            pins = {}
            for pin, net in CONNECTION.findall(statement[start.end() - 1:]):
                net = plain_name(net)
                if net:
                    pins[pin] = net
            if name in self.instances:
                raise NetlistError(f"{self.path}: instance {name} appears twice")
            self.instances[name] = (master, pins)
        if not self.instances:
            raise NetlistError(f"{self.path}: no instances")

    def _index(self):
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)


def is_output(master, pin):
    if master.startswith("fake"):
        return pin.startswith("rd_out")
    return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


def is_sequential(master):
    return master.startswith(SEQUENTIAL_PREFIXES)


def base_cell(master):
    """Cell name without the threshold-voltage suffix."""
    return re.sub(r"_ASAP7_75t_(L|SL|R|SRAM)$", "", master)
