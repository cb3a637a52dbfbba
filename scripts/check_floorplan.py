#!/usr/bin/env python3
"""Ulva-TKA floorplan and scan check."""

import argparse
import re
import sys

UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.2
ASPECT_TOLERANCE = 0.01
FLUSH_TOLERANCE = 0.3
POSITION_TOLERANCE = 0.01
CLOCK_PIN_TOLERANCE = 5.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")

PIN_SIDES = [
    (r"q_", "west"),
    (r"pclk$", "west"),
    (r"presetn$", "west"),
    (r"apb_", "west"),
    (r"win_", "north"),
    (r"res_", "east"),
    (r"clk$", "south"),
    (r"rst_n$", "south"),
    (r"scan_", "south"),
    (r"test_mode$", "south"),
]

KV_BANK = "fakeram7_256x256"
FENCES = (("sorter", "SORTER_REGION"), ("estimator", "ESTIMATOR_REGION"), ("pv", "PV_REGION"))
SKETCH_RAM = "fakeram7_64x256"
QUERY_RAM = "fakeregfile_64x64"


class Checker:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed += 1


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def statements(lines):
    """Join DEF lines into statements that end with a semicolon."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": [], "pins": [], "rows": [], "special_layers": {}, "net_layers": set(),
              "regions": {}, "region_members": {}}
    section = None
    body = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    body = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                design[section] = list(statements(body))
                section = None
            else:
                body.append(line)
    dbu = design["dbu"]
    design["die"] = tuple(value / dbu for value in design["die"])
    for statement in design.pop("REGIONS", []):
        corners = re.findall(r"\( (-?\d+) (-?\d+) \)", statement.split("+")[0])
        points = [(int(x) / dbu, int(y) / dbu) for x, y in corners]
        design["regions"][statement.split()[1]] = [points[index] + points[index + 1]
                                                   for index in range(0, len(points) - 1, 2)]
    for statement in design.pop("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"].append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))
        else:
            words = statement.split()
            design["components"].append((words[1].replace("\\", ""), words[2], None, None, None))
        region = re.search(r"\+ REGION (\S+)", statement)
        if region:
            design["region_members"].setdefault(region.group(1), []).append(design["components"][-1])
    for statement in design.pop("PINS", []):
        name = statement.split()[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        design["pins"].append({
            "name": name,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / dbu if place else None,
            "y": int(place.group(2)) / dbu if place else None,
            "use": use.group(1) if use else "SIGNAL",
        })
    for statement in design.pop("SPECIALNETS", []):
        name = statement.split()[1]
        design["special_layers"][name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    design["nets"] = {}
    for statement in design.pop("NETS", []):
        name = statement.split()[1]
        design["nets"][name] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    return design


def box(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def within(inner, outer):
    return (inner[0] >= outer[0] - 0.001 and inner[1] >= outer[1] - 0.001
            and inner[2] <= outer[2] + 0.001 and inner[3] <= outer[3] + 0.001)


def overlap(a, b):
    return a[0] < b[2] - 0.001 and b[0] < a[2] - 0.001 and a[1] < b[3] - 0.001 and b[1] < a[3] - 0.001


def layer_number(layer):
    return int(layer[1:]) if layer and re.fullmatch(r"M\d+", layer) else None


def utilization(design, sizes, core):
    area = 0.0
    for name, master, x, y, orient in design["components"]:
        width, height = sizes[master]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * area / core_area


def check_outline(checker, floorplan, placed, sizes, settings, core):
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    checker.report("die aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                   f"{width:.3f} x {height:.3f} um, {aspect:.4f}:1 (target {ASPECT}:1)")
    value = utilization(floorplan, sizes, core)
    checker.report("utilization at floorplan", abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"{value:.1f}% of the {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core "
                   f"(target {UTILIZATION}% +- {UTILIZATION_TOLERANCE})")
    print(f"INFO  utilization after placement: {utilization(placed, sizes, core):.1f}%")


def check_macros(checker, placed, sizes, settings, core):
    macros = {}
    for component in placed["components"]:
        if component[1] in (KV_BANK, SKETCH_RAM, QUERY_RAM):
            macros.setdefault(component[1], []).append(component)
    for master in macros:
        macros[master].sort(key=lambda component: [int(part) if part.isdigit() else part
                                                    for part in re.split(r"(\d+)", component[0])])
    counts = {master: len(macros.get(master, [])) for master in (KV_BANK, SKETCH_RAM, QUERY_RAM)}
    checker.report("macro count", counts == {KV_BANK: 4, SKETCH_RAM: 1, QUERY_RAM: 2}, str(counts))
    if counts != {KV_BANK: 4, SKETCH_RAM: 1, QUERY_RAM: 2}:
        return []

    boxes = []
    core_left, core_bottom, core_right, core_top = core
    kv = [(component, box(component, sizes)) for component in macros[KV_BANK]]
    for bank, (component, (left, bottom, right, top)) in enumerate(kv):
        wanted = "FN" if bank < 2 else "N"
        checker.report(f"KV bank {bank} orientation", component[4] == wanted,
                       f"{component[0]} is {component[4]} (planned {wanted})")
    for column, (upper, lower) in (("west", (0, 1)), ("east", (2, 3))):
        upper_box, lower_box = kv[upper][1], kv[lower][1]
        stacked = (abs(upper_box[0] - lower_box[0]) < 0.01
                   and abs(upper_box[1] - lower_box[3] - float(settings["KV_STACK_GAP"])) < 0.01)
        checker.report(f"KV {column} column", stacked and abs(upper_box[3] - core_top) <= FLUSH_TOLERANCE,
                       f"banks {upper} over {lower} at x {upper_box[0]:.3f}, top {upper_box[3]:.3f}, "
                       f"gap {upper_box[1] - lower_box[3]:.3f} "
                       f"(core top {core_top:.3f})")
    strip = kv[0][1][0] - core_left
    wanted_strip = float(settings["KV_WEST_STRIP"])
    checker.report("KV west strip", abs(strip - wanted_strip) <= POSITION_TOLERANCE,
                   f"west column at {strip:.3f} um from the core's west edge (planned {wanted_strip})")
    channel = kv[2][1][0] - kv[0][1][2]
    wanted_channel = float(settings["KV_CHANNEL_WIDTH"])
    checker.report("KV channel", abs(channel - wanted_channel) <= POSITION_TOLERANCE,
                   f"{channel:.3f} um between the columns (planned {wanted_channel})")

    for slot, component in enumerate(macros[QUERY_RAM]):
        left, bottom, right, top = box(component, sizes)
        checker.report(f"query RAM {slot}", component[4] == "FN" and abs(left - core_left) <= FLUSH_TOLERANCE,
                       f"{component[0]} is {component[4]} (planned FN) at x {left:.3f} (core left {core_left:.3f})")
    component = macros[SKETCH_RAM][0]
    left, bottom, right, top = box(component, sizes)
    corner = abs(right - core_right) <= FLUSH_TOLERANCE and abs(top - core_top) <= FLUSH_TOLERANCE
    checker.report("sketch RAM", component[4] == "N" and corner,
                   f"{component[0]} is {component[4]} (planned N), corner at ({right:.3f} {top:.3f}), "
                   f"core corner ({core_right:.3f} {core_top:.3f})")

    everything = [(component[0], box(component, sizes)) for master in macros for component in macros[master]]
    inside = all(within(b, core) for _, b in everything)
    overlaps = sum(1 for i, (_, a) in enumerate(everything) for _, b in everything[i + 1:] if overlap(a, b))
    checker.report("macros inside the core and apart", inside and overlaps == 0,
                   f"{len(everything)} macros, {overlaps} overlaps")
    return everything


def region_boxes(settings, key):
    numbers = [float(value) for value in settings[key].split()]
    if not numbers or len(numbers) % 4:
        raise ValueError(f"{key} holds {len(numbers)} numbers, not boxes of four")
    return [tuple(numbers[index:index + 4]) for index in range(0, len(numbers), 4)]


def text(b):
    return "(" + " ".join(f"{value:g}" for value in b) + ")"


def same_boxes(first, second):
    def normal(boxes):
        return sorted((min(b[0], b[2]), min(b[1], b[3]), max(b[0], b[2]), max(b[1], b[3])) for b in boxes)
    first, second = normal(first), normal(second)
    return len(first) == len(second) and all(abs(a - b) <= 0.001 for x, y in zip(first, second) for a, b in zip(x, y))


def check_regions(checker, placed, sizes, settings, core, macros):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    halos = [(name, (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y)) for name, b in macros]

    # Boxes of the settings against the core and the macro halos
    planned = {}
    for region, key in FENCES:
        try:
            boxes = region_boxes(settings, key)
        except (KeyError, ValueError) as error:
            checker.report(f"{region} region", False, f"{key} not read: {error}")
            continue
        planned[region] = boxes
        outside = [text(b) for b in boxes if not within(b, core)]
        clashes = [f"{text(b)} with {name}" for b in boxes for name, halo in halos if overlap(b, halo)]
        checker.report(f"{region} region", bool(macros) and not outside and not clashes,
                       f"{key} {' '.join(text(b) for b in boxes)}"
                       + (f", outside the core: {', '.join(outside)}" if outside else ", inside the core")
                       + (f", in a macro's {halo_x} x {halo_y} um halo: {'; '.join(clashes[:3])}" if clashes
                          else f", clear of {len(halos)} macros and their {halo_x} x {halo_y} um halos"))
    names = sorted(planned)
    crossing = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if any(overlap(first, second) for first in planned[a] for second in planned[b])]
    checker.report("regions apart", len(planned) == len(FENCES) and not crossing,
                   f"{len(planned)} of {len(FENCES)} regions read, overlapping: {crossing or 'none'}")

    # Regions of the placed layout and the cells fenced in them
    for region, boxes in planned.items():
        written = placed["regions"].get(region)
        members = placed["region_members"].get(region, [])
        astray = []
        for name, master, x, y, orient in members:
            if x is None or master not in sizes:
                astray.append(name)
                continue
            left, bottom, right, top = box((name, master, x, y, orient), sizes)
            corners = ((left, bottom), (left, top), (right, bottom), (right, top))
            if not all(any(b[0] - 0.001 <= cx <= b[2] + 0.001 and b[1] - 0.001 <= cy <= b[3] + 0.001 for b in boxes)
                       for cx, cy in corners):
                astray.append(name)
        matches = written is not None and same_boxes(written, boxes)
        layout_boxes = " ".join(text(b) for b in written) if written else "none"
        checker.report(f"{region} region in the placed layout", matches and bool(members) and not astray,
                       ("boxes as set" if matches else f"boxes {layout_boxes} in the layout")
                       + f", {len(members)} cells fenced, {len(astray)} outside"
                       + (f": {astray[:3]}" if astray else ""))


def check_keepouts(checker, placed, sizes, settings, macro_boxes):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    dbu = placed["dbu"]
    halos = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in macro_boxes]

    rows = []
    for words in placed["rows"]:
        x, y = float(words[3]) / dbu, float(words[4]) / dbu
        count, step = int(words[7]), float(words[11]) / dbu
        site_height = sizes[words[2]][1] if words[2] in sizes else 0.27
        rows.append((words[1], x, y, x + count * step, y + site_height))
    in_halo = [row for row in rows for h in halos
               if row[1] < h[2] - 0.001 and h[0] + 0.001 < row[3] and row[2] < h[3] - 0.001 and h[1] + 0.001 < row[4]]
    checker.report("rows clear of macro halos", not in_halo,
                   f"{len(rows)} rows, {len(in_halo)} inside a halo of {halo_x} x {halo_y} um")

    taps = {}
    for name, master, x, y, orient in placed["components"]:
        if master.startswith("TAPCELL"):
            taps.setdefault(round(y, 3), []).append(x)
    untapped = [row for row in rows
                if not any(row[1] - 0.001 <= x < row[3] for x in taps.get(round(row[2], 3), []))]
    checker.report("every row has a tap", not untapped,
                   f"{len(untapped)} of {len(rows)} rows without a tap"
                   + (f", first {untapped[0][0]}" if untapped else ""))

    cells_in_halo = 0
    for component in placed["components"]:
        name, master, x, y, orient = component
        if master in (KV_BANK, SKETCH_RAM, QUERY_RAM) or x is None or master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        for h in halos:
            if x < h[2] - 0.001 and h[0] + 0.001 < x + width and y < h[3] - 0.001 and h[1] + 0.001 < y + height:
                cells_in_halo += 1
                break
    checker.report("cells clear of macro halos", cells_in_halo == 0, f"{cells_in_halo} cells inside a halo")


def check_pins(checker, placed, sizes, settings, macro_boxes):
    left, bottom, right, top = placed["die"]
    wrong = []
    unplaced = []
    for pin in placed["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(pin["name"])
            continue
        distances = {"west": pin["x"] - left, "east": right - pin["x"],
                     "south": pin["y"] - bottom, "north": top - pin["y"]}
        edge = min(distances, key=distances.get)
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, pin["name"])), None)
        if wanted != edge:
            wrong.append(f"{pin['name']} on {edge} (planned {wanted})")
    checker.report("pins placed", not unplaced, f"{len(unplaced)} unplaced" + (f": {unplaced[:5]}" if unplaced else ""))
    checker.report("pin sides", not wrong,
                   f"{len(placed['pins'])} pins, {len(wrong)} on the wrong edge" + (f": {wrong[:5]}" if wrong else ""))

    clock = next(pin for pin in placed["pins"] if pin["name"] == "clk")
    centre = (left + right) / 2.0
    checker.report("clk at the south centre", abs(clock["x"] - centre) <= CLOCK_PIN_TOLERANCE,
                   f"x {clock['x']:.3f}, die centre {centre:.3f}")

    kv = sorted((b for b in macro_boxes if abs(b[3] - b[1] - sizes[KV_BANK][1]) < 0.01), key=lambda b: b[0])
    if len(kv) == 4:
        west = (kv[0][0], kv[0][2])
        east = (kv[-1][0], kv[-1][2])
        channel = (kv[0][2], kv[-1][0])
        window = [pin for pin in placed["pins"] if pin["name"].startswith("win_") and pin["x"] is not None]

        # Split the data bus at its middle bit, the lower half over the west column
        data = {int(re.search(r"\[(\d+)\]", pin["name"]).group(1)): pin for pin in window
                if re.fullmatch(r"win_data\[\d+\]", pin["name"])}
        half = len(data) // 2
        astray = []
        for bit, pin in sorted(data.items()):
            column = west if bit < half else east
            if not column[0] <= pin["x"] <= column[1]:
                astray.append(pin["name"])
        checker.report("window data over the KV columns", bool(data) and len(data) % 2 == 0 and not astray,
                       f"bits 0 to {half - 1} over x {west[0]:.1f} to {west[1]:.1f}, bits {half} to {len(data) - 1} "
                       f"over x {east[0]:.1f} to {east[1]:.1f}, {len(astray)} outside"
                       + (f": {astray[:5]}" if astray else ""))
        address = [pin for pin in window if pin["name"].startswith("win_addr")]
        outside = [pin["name"] for pin in address if not channel[0] <= pin["x"] <= channel[1]]
        checker.report("window address over the channel", bool(address) and not outside,
                       f"{len(address)} pins over x {channel[0]:.1f} to {channel[1]:.1f}, {len(outside)} outside")
        handshake = [pin for pin in window if pin["name"] in ("win_valid", "win_ready")]
        outside = [pin["name"] for pin in handshake if not channel[0] <= pin["x"] <= channel[1]]
        checker.report("window handshake over the channel", len(handshake) == 2 and not outside,
                       ", ".join(f"{pin['name']} at x {pin['x']:.3f}" for pin in handshake)
                       + f" (channel {channel[0]:.1f} to {channel[1]:.1f})")


def check_layers(checker, placed, settings):
    top = layer_number(settings.get("MAX_ROUTING_LAYER"))
    bottom = layer_number(settings.get("MIN_ROUTING_LAYER"))
    checker.report("signal routing layers", top == layer_number(TOP_SIGNAL_LAYER) and bottom is not None and bottom >= 1,
                   f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')} "
                   f"(allowed M1 to {TOP_SIGNAL_LAYER})")
    signal_pins = [pin for pin in placed["pins"] if pin["use"] not in ("POWER", "GROUND")]
    high = [pin["name"] for pin in signal_pins if (layer_number(pin["layer"]) or 99) > layer_number(TOP_SIGNAL_LAYER)]
    routed = sorted(layer for layer in placed["net_layers"] if layer_number(layer) > layer_number(TOP_SIGNAL_LAYER))
    checker.report("signal pins and wires up to M7", not high and not routed,
                   f"{len(high)} pins and wires on {routed or 'no layer'} above {TOP_SIGNAL_LAYER}")
    supply = [name for name, layers in placed["special_layers"].items() if set(SUPPLY_LAYERS) & layers]
    other = [name for name, layers in placed["special_layers"].items()
             if set(SUPPLY_LAYERS) & layers and name not in ("VDD", "VSS")]
    supply_pins = [pin for pin in placed["pins"] if pin["use"] in ("POWER", "GROUND")]
    on_top = all(pin["layer"] == SUPPLY_LAYERS[-1] for pin in supply_pins)
    checker.report("M8 and M9 for supplies only", sorted(supply) == ["VDD", "VSS"] and not other and supply_pins and on_top,
                   f"special nets on M8 or M9: {sorted(supply)}, {len(supply_pins)} supply pins, "
                   f"all on {SUPPLY_LAYERS[-1]}: {on_top}")


def check_scan(checker, placed, settings, synchronizers):
    policy = set(settings["SCAN_EXCLUDE"].split())
    plain = set()
    for line in open(synchronizers):
        words = line.split()
        if len(words) != 2:
            continue
        module, register = words
        stage = re.sub(r"\[.*$", "", register.split(".")[-1])
        if f"{module}.{stage}" in policy:
            plain.add(register)
    flops = [(name, master) for name, master, *_ in placed["components"]
             if re.match(r"(DFF|SDF|ASYNC_DFF)", master)]
    scan = [name for name, master in flops if master.startswith("SDFH")]
    exempt = []
    for name, master in flops:
        register = re.sub(r"\$_[A-Z_]+_$", "", name)
        if register in plain or re.sub(r"\[\d+\]$", "", register) in plain:
            exempt.append(name)
    unscanned = [name for name, master in flops
                 if not master.startswith("SDFH") and name not in exempt]
    scanned_exempt = [name for name, master in flops if name in exempt and master.startswith("SDF")]
    checker.report("scan flops", not unscanned and not scanned_exempt,
                   f"{len(scan)} of {len(flops)} flops are scan flops, {len(exempt)} listed synchronizer stages plain, "
                   f"{len(unscanned)} others plain" + (f": {unscanned[:5]}" if unscanned else "")
                   + (f", {len(scanned_exempt)} listed stages scanned: {scanned_exempt[:5]}" if scanned_exempt else ""))


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "SN", "CON"}
FEEDTHROUGH = re.compile(r"(BUF|INV|HB)")


def check_chains(checker, placed, settings):
    masters = {name: master for name, master, *_ in placed["components"]}
    net_of = {}
    for net, connections in placed["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def driver(net):
        for inst, pin in placed["nets"].get(net, []):
            if inst == "PIN":
                return inst, pin
            if pin in OUTPUT_PINS:
                return inst, pin
        return None

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            master = masters[inst]
            net = net_of.get((inst, "CLK" if master.startswith("ICG") else "A"))
        return None

    def successors(net, seen):
        found = []
        for inst, pin in placed["nets"].get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
            elif inst != "PIN" and pin == "SI" and masters[inst].startswith("SDFH"):
                found.append((inst, pin))
            elif inst != "PIN" and pin == "A" and FEEDTHROUGH.match(masters[inst]):
                out = net_of.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found += successors(out, seen)
        return found

    chains = int(settings["SCAN_CHAINS"])
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    on_chain = {}
    lengths = []
    broken = []
    mixed = []
    for chain in range(chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        seen = {net}
        end = None
        while net is not None and end is None:
            following = successors(net, seen)
            if len(following) != 1:
                broken.append(f"chain {chain} after {members[-1] if members else 'scan_in'}: "
                              f"{len(following)} next stages")
                break
            inst, pin = following[0]
            if inst == "PIN":
                end = pin
                break
            if inst in on_chain:
                broken.append(f"chain {chain}: {inst} is already on chain {on_chain[inst]}")
                break
            on_chain[inst] = chain
            members.append(inst)
            net = net_of.get((inst, "QN"))
            seen.add(net)
        if end is not None and end != f"scan_out[{chain}]":
            broken.append(f"chain {chain} ends at {end}")
        wanted = "pclk" if chain == 0 else "clk"
        clocks = {clock_of(inst) for inst in members}
        if clocks - {wanted}:
            mixed.append(f"chain {chain} on {sorted(str(clock) for clock in clocks)}")
        lengths.append(len(members))
    missing = sorted(scan_flops - set(on_chain))
    checker.report("scan chains", not broken and not missing,
                   f"{chains} chains of {', '.join(str(length) for length in lengths)} flops, "
                   f"{len(missing)} scan flops on no chain" + (f", {broken[:3]}" if broken else ""))
    checker.report("chain clocks", not mixed,
                   "chain 0 on pclk, the others on clk" + (f": {mixed[:3]}" if mixed else ""))
    core_lengths = lengths[1:]
    checker.report("chain balance", core_lengths and max(core_lengths) - min(core_lengths) <= 1,
                   f"clk chains of {min(core_lengths)} to {max(core_lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF at the end of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--synchronizers", required=True, help="synchronizer registers found at synthesis")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cell and macro sizes")
    args = parser.parse_args()

    settings = read_settings(args.config)
    sizes = read_lef_sizes(args.lef)
    print(f"Reading {args.floorplan} and {args.placed}")
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    core = tuple(float(value) for value in settings["CORE_AREA"].split())

    checker = Checker()
    check_outline(checker, floorplan, placed, sizes, settings, core)
    macros = check_macros(checker, placed, sizes, settings, core)
    macro_boxes = [macro_box for _, macro_box in macros]
    check_regions(checker, placed, sizes, settings, core, macros)
    check_keepouts(checker, placed, sizes, settings, macro_boxes)
    check_pins(checker, placed, sizes, settings, macro_boxes)
    check_layers(checker, placed, settings)
    check_scan(checker, placed, settings, args.synchronizers)
    check_chains(checker, placed, settings)

    if checker.failed:
        print(f"Floorplan check failed: {checker.failed} checks")
        return 1
    print("Floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
