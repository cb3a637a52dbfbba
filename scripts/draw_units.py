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
OTHER_COLOUR = (120, 120, 120)
MACRO_COLOUR = (200, 200, 200)
MACRO_EDGE = (255, 255, 255)
BACKGROUND = (20, 20, 20)
CORE_EDGE = (90, 90, 90)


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


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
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
    return die, cells, nets


def unit_of(name):
    for unit in UNIT_COLOURS:
        if name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    return None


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
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    # Read the views and the layout
    sizes, classes = read_sizes(args.lef)
    die, cells, nets = read_def(args.def_path)
    missing = sorted({master for _, master, *_ in cells if master not in sizes})
    if missing:
        sys.exit(f"FAIL: no LEF size for {', '.join(missing[:5])}")
    print(f"draw_units: {len(cells)} cells on a die of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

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

    # Scale the die to the picture
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width, max(left + 1, int((x1 - die[0]) * scale)))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height, max(top + 1, int((die[3] - y0) * scale)))
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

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

    comment = f"generated by scripts/draw_units.py from {args.def_path}"
    write_png(args.out, width, height, pixels, comment)
    print("draw_units: cells by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))
    print(f"draw_units: wrote {args.out} ({width} x {height})")


if __name__ == "__main__":
    main()
