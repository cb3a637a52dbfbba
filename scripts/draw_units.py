#!/usr/bin/env python3
"""Placement picture by unit."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

UNIT_COLOURS = {
    "u_estimator": (240, 150, 40),
    "u_sorter": (235, 215, 50),
    "u_gather": (60, 200, 210),
    "u_qk": (70, 110, 230),
    "u_pv": (210, 80, 200),
    "u_control": (90, 190, 90),
}
UNIT_LABELS = {
    "u_estimator": "ESTIMATOR",
    "u_sorter": "SORTER",
    "u_gather": "GATHER SCHEDULER",
    "u_qk": "QK AND SOFTMAX",
    "u_pv": "PV",
    "u_control": "CONTROL",
}
OTHER_COLOUR = (120, 120, 120)
MACRO_COLOUR = (200, 200, 200)
MACRO_EDGE = (255, 255, 255)
REGION_EDGE = (255, 60, 60)
BACKGROUND = (20, 20, 20)
CORE_EDGE = (90, 90, 90)
TEXT_COLOUR = (235, 235, 235)
REGION_SETTINGS = {"sorter": "SORTER_REGION", "estimator": "ESTIMATOR_REGION"}

# Legend letters, five columns by seven rows
FONT = {
    " ": ["00000"] * 7,
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "11001", "10101", "10011", "10001", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "Q": ["01110", "10001", "10001", "10001", "10101", "10010", "01101"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
}


def read_sizes(lef_paths):
    sizes, classes = {}, {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                name = words[1]
            elif name and words[:1] == ["CLASS"]:
                classes[name] = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def boxes_of(numbers, source):
    if not numbers or len(numbers) % 4:
        raise ValueError(f"{source}: {len(numbers)} coordinates, not boxes of four")
    return [tuple(numbers[index:index + 4]) for index in range(0, len(numbers), 4)]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    regions = None
    if "\nREGIONS" in text:
        regions = {}
        section = text[text.index("\nREGIONS"):text.index("END REGIONS")]
        for entry in section.split(";")[1:]:
            if not entry.strip():
                continue
            name = entry.split()[1]
            corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry.split("+")[0])
            numbers = [int(value) / units for corner in corners for value in corner]
            regions[name] = boxes_of(numbers, f"region {name}")
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
        elif entry.strip():
            raise ValueError(f"unplaced or unread component: {entry.strip()[:80]}")
    nets = []
    if "\nNETS" in text:
        section = text[text.index("\nNETS"):text.index("END NETS")]
        for entry in section.split(";")[1:]:
            members = [name.replace("\\", "") for name in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", entry.split("+")[0]) if name != "PIN"]
            if len(members) > 1:
                nets.append(members)
    return die, cells, nets, regions


def unit_of(name):
    for unit in UNIT_COLOURS:
        if name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    return None


def legend_entries():
    entries = [(UNIT_LABELS[unit], colour, False) for unit, colour in UNIT_COLOURS.items()]
    return entries + [("OTHER", OTHER_COLOUR, False), ("MACRO", MACRO_COLOUR, False), ("FENCE REGION", REGION_EDGE, True)]


def write_png(path, width, height, pixels, comment):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    text = chunk(b"tEXt", b"Comment\x00" + comment.encode())
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", help="flow settings, for the regions of a layout that has none")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    # Read the views and the layout
    sizes, classes = read_sizes(args.lef)
    die, cells, nets, regions = read_def(args.def_path)
    missing = sorted({master for _, master, *_ in cells if master not in sizes})
    if missing:
        sys.exit(f"FAIL: no LEF size for {', '.join(missing[:5])}")
    print(f"draw_units: {len(cells)} cells on a die of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # Take the regions from the settings when the layout has none
    if regions is not None:
        print(f"draw_units: regions from the layout: {', '.join(sorted(regions)) or 'none'}")
    elif args.config:
        settings = read_settings(args.config)
        absent = [key for key in REGION_SETTINGS.values() if key not in settings]
        if absent:
            sys.exit(f"FAIL: the layout has no REGIONS section and {args.config} has no {', '.join(absent)}")
        try:
            regions = {name: boxes_of([float(value) for value in settings[key].split()], key)
                       for name, key in REGION_SETTINGS.items()}
        except ValueError as error:
            sys.exit(f"FAIL: {error}")
        print(f"draw_units: regions from {args.config}: {', '.join(sorted(regions))}")
    else:
        sys.exit("FAIL: the layout has no REGIONS section; give --config to draw the regions from the settings")

    # Give each flattened gate the unit that most of its neighbours belong to
    units = {name: unit_of(name) for name, *_ in cells}
    neighbours = {}
    for members in nets:
        if len(members) > 64:
            continue
        for member in members:
            neighbours.setdefault(member, []).extend(members)
    for _ in range(4):
        guessed = {}
        for name, unit in units.items():
            if unit is None and name in neighbours:
                votes = {}
                for other in neighbours[name]:
                    if units.get(other):
                        votes[units[other]] = votes.get(units[other], 0) + 1
                if votes:
                    guessed[name] = max(votes, key=votes.get)
        units.update(guessed)

    # Scale the die to the picture, with the legend in a band below it
    scale = args.width / (die[2] - die[0])
    width = args.width
    layout_height = int(round((die[3] - die[1]) * scale))
    letter = 2 if width >= 600 else 1
    line_height = 10 * letter
    entries = legend_entries()
    entry_widths = [3 * line_height // 2 + 6 * letter * len(label) for label, _, _ in entries]
    column_width = max(entry_widths) + 4 * letter
    columns = max(1, (width - 2 * line_height) // column_width)
    legend_rows = -(-len(entries) // columns)
    height = layout_height + line_height * (legend_rows + 1)
    pixels = bytearray(BACKGROUND * (width * height))

    def paint(left, top, right, bottom, colour):
        left, right = max(0, left), min(width, right)
        for row in range(max(0, top), min(height, bottom)):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * max(0, right - left)

    def pixel_box(x0, y0, x1, y1):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width, max(left + 1, int((x1 - die[0]) * scale)))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(layout_height, max(top + 1, int((die[3] - y0) * scale)))
        return left, top, right, bottom

    def fill(x0, y0, x1, y1, colour):
        paint(*pixel_box(x0, y0, x1, y1), colour)

    def write(x, y, label, colour):
        for index, character in enumerate(label):
            for row, bits in enumerate(FONT[character]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        left = x + (6 * index + column) * letter
                        paint(left, y + row * letter, left + letter, y + (row + 1) * letter, colour)

    # Draw standard cells, then macros on top
    counts = {}
    for name, master, x, y, orient in cells:
        if classes.get(master) == "BLOCK":
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        unit = units.get(name)
        counts[unit or "other"] = counts.get(unit or "other", 0) + 1
        fill(x, y, x + cell_width, y + cell_height, UNIT_COLOURS.get(unit, OTHER_COLOUR))
    for name, master, x, y, orient in cells:
        if classes.get(master) != "BLOCK":
            continue
        macro_width, macro_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        fill(x, y, x + macro_width, y + macro_height, MACRO_EDGE)
        fill(x + 1.0, y + 1.0, x + macro_width - 1.0, y + macro_height - 1.0, MACRO_COLOUR)

    # Outline each region's union of boxes, two pixels wide and inside it
    for name, boxes in sorted(regions.items()):
        inside = set()
        for box in boxes:
            left, top, right, bottom = pixel_box(*box)
            inside.update((column, row) for row in range(top, bottom) for column in range(left, right))
        for column, row in inside:
            if any((column + dx, row + dy) not in inside for dx in range(-2, 3) for dy in range(-2, 3)):
                paint(column, row, column + 1, row + 1, REGION_EDGE)
        print(f"draw_units: region {name}: " + ", ".join("(" + " ".join(f"{value:g}" for value in box) + ")"
                                                         for box in boxes))

    # Draw the legend: a swatch and a name for each colour
    swatch = line_height - 2 * letter
    for index, (label, colour, outline) in enumerate(entries):
        x = line_height + (index % columns) * column_width
        y = layout_height + line_height // 2 + (index // columns) * line_height
        paint(x, y, x + swatch, y + swatch, colour)
        if outline:
            paint(x + 2 * letter, y + 2 * letter, x + swatch - 2 * letter, y + swatch - 2 * letter, BACKGROUND)
        write(x + swatch + line_height // 2, y + letter // 2, label, TEXT_COLOUR)

    comment = f"generated by scripts/draw_units.py from {args.def_path}"
    write_png(args.out, width, height, pixels, comment)
    print("draw_units: cells by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))
    print(f"draw_units: wrote {args.out} ({width} x {height})")


if __name__ == "__main__":
    main()
