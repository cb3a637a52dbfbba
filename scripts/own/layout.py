"""DEF and LEF readers."""

import re

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    """Join lines into statements that end with a semicolon."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text and " ".join(text).strip():
        raise LayoutError(f"unterminated statement: {' '.join(text)[:100]}")


class Def:
    """The parts of a DEF file that the checks use."""

    def __init__(self, path, sections=("COMPONENTS",)):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = {}
        self.nets = {}
        self._read(set(sections))
        if self.dbu is None or self.die is None:
            raise LayoutError(f"{path}: no UNITS or DIEAREA")

    def _read(self, wanted):
        section = None
        body = []
        seen = set()
        with open(self.path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.dbu = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                        body = []
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    if section in wanted:
                        getattr(self, "_read_" + section.lower())(statements(body))
                        seen.add(section)
                    section = None
                elif section in wanted:
                    body.append(line)
        missing = wanted - seen
        if missing:
            raise LayoutError(f"{self.path}: no {', '.join(sorted(missing))} section")

    def _read_components(self, entries):
        for statement in entries:
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise LayoutError(f"{self.path}: component not understood: {statement[:100]}")
            place = PLACEMENT.search(statement)
            x, y, orient = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else (None, None, None)
            self.components.append((unescape(words[1]), words[2], x, y, orient))

    def _read_pins(self, entries):
        for statement in entries:
            name = unescape(statement.split()[1])
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[name] = (int(place.group(1)), int(place.group(2))) if place else None

    def _read_nets(self, entries):
        for statement in entries:
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                raise LayoutError(f"{self.path}: net not understood: {statement[:100]}")
            name = unescape(words[1])
            head, _, routing = statement.partition("+ ROUTED")
            if not routing:
                head, _, routing = statement.partition("+ FIXED")
            connections = [(unescape(instance), unescape(pin)) for instance, pin in CONNECTION.findall(
                head.split("+")[0])]
            use = re.search(r"\+ USE (\S+)", statement)
            self.nets[name] = {
                "pins": connections,
                "use": use.group(1) if use else "SIGNAL",
                "length": wire_length(routing) if routing else None,
            }

    def microns(self, value):
        return value / self.dbu


def wire_length(routing):
    """Length in database units of the wires of a ROUTED statement; vias count nothing."""
    routing = re.split(r"\+ (?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]+", routing)[0]
    tokens = re.findall(r"\(|\)|[^\s()]+", routing)
    total = 0
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", "+"):
            previous = None
        elif token == "RECT":
            # Skip a patch, which is no wire
            index = tokens.index(")", index) + 1
            continue
        elif token == "VIRTUAL":
            index += 1
            jump = tokens[index + 1:index + 3]
            previous = (previous[0] if jump[0] == "*" else int(jump[0]),
                        previous[1] if jump[1] == "*" else int(jump[1]))
            index = tokens.index(")", index) + 1
            continue
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2:
                raise LayoutError(f"point not understood: {' '.join(tokens[index:close + 1])}")
            if previous is None:
                if "*" in values[:2]:
                    raise LayoutError(f"wire starts with '*': {' '.join(tokens[index:close + 1])}")
                previous = (int(values[0]), int(values[1]))
            else:
                point = (previous[0] if values[0] == "*" else int(values[0]),
                         previous[1] if values[1] == "*" else int(values[1]))
                total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
            index = close + 1
            continue
        index += 1
    return total


class Lef:
    """Cell sizes and pin centres from LEF files."""

    def __init__(self, paths):
        self.sizes = {}
        self.sites = {}
        self.pins = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        macro = None
        site = None
        pin = None
        in_port = False
        boxes = []
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro is None and words[0] == "SITE":
                    site = words[1]
                elif site and words[0] == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif macro and words[0] == "SIZE":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    boxes = []
                elif pin and words[0] == "PORT":
                    in_port = True
                elif pin and in_port and words[0] == "RECT":
                    values = [float(value) for value in words[1:5]]
                    boxes.append(values)
                elif pin and in_port and words[0] == "POLYGON":
                    values = [float(value) for value in words[1:]]
                    xs, ys = values[0::2], values[1::2]
                    boxes.append([min(xs), min(ys), max(xs), max(ys)])
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if boxes:
                        # Take the centre of the pin's largest shape
                        largest = max(boxes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
                        self.pins[(macro, pin)] = ((largest[0] + largest[2]) / 2.0, (largest[1] + largest[3]) / 2.0)
                    pin = None
                    in_port = False
                elif pin and words[0] == "END":
                    in_port = False
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None


def transform(offset, size, orient):
    """Place a point given in cell coordinates into an instance of this orientation."""
    x, y = offset
    width, height = size
    return {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "E": (y, width - x),
        "W": (height - y, x),
        "FE": (y, x),
        "FW": (height - y, width - x),
    }[orient]


def is_filler(master):
    return master.startswith(("FILLER", "DECAP", "FILL"))


def is_tap(master):
    return master.startswith("TAPCELL")
