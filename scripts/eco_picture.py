#!/usr/bin/env python3
"""Picture of where an ECO changed the cells: cells of the ECO layout that the start layout
lacks in red, cells of the start that the ECO removed in blue, the rest in grey, macros in
pale yellow."""
import argparse
import re
import struct
import zlib


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            cells[name] = (master, int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    return cells, [int(value) / units for value in die.groups()]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, help="x1 y1 x2 y2 in um; the die by default")
    parser.add_argument("--scale", type=float, default=1.0, help="um a pixel")
    parser.add_argument("--skip", default="sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)", help="masters left out")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    start, die = read_components(arguments.start_def)
    eco, _ = read_components(arguments.eco_def)
    x1, y1, x2, y2 = arguments.area or die
    width = int((x2 - x1) / arguments.scale)
    height = int((y2 - y1) / arguments.scale)
    pixels = [[255] * (3 * width) for _ in range(height)]
    skip = re.compile(arguments.skip)

    def paint(cell, colour):
        master, x, y, orientation = cell
        if skip.match(master) or master not in sizes:
            return
        w, h = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        left = int((x - x1) / arguments.scale)
        right = max(left + 1, int((x + w - x1) / arguments.scale))
        top = int((y2 - y - h) / arguments.scale)
        bottom = max(top + 1, int((y2 - y) / arguments.scale))
        for row in range(max(0, top), min(height, bottom)):
            line = pixels[row]
            for column in range(max(0, left), min(width, right)):
                line[3 * column:3 * column + 3] = colour

    counts = {"kept": 0, "added": 0, "removed": 0}
    for name, cell in eco.items():
        if sizes.get(cell[0], (0, 0))[1] > 10:
            paint(cell, (240, 230, 170))
        elif name in start and not skip.match(cell[0]):
            paint(cell, (190, 190, 190))
            counts["kept"] += 1
    for name, cell in start.items():
        if name not in eco and sizes.get(cell[0], (0, 0))[1] <= 10 and not skip.match(cell[0]):
            paint(cell, (40, 90, 230))
            counts["removed"] += 1
    for name, cell in eco.items():
        if name not in start and sizes.get(cell[0], (0, 0))[1] <= 10 and not skip.match(cell[0]):
            paint(cell, (220, 30, 30))
            counts["added"] += 1
    write_png(arguments.output, width, height, pixels)
    print(f"eco_picture: {width} x {height} pixels, cells kept {counts['kept']}, added {counts['added']}, "
          f"removed {counts['removed']} over the whole layout")


if __name__ == "__main__":
    main()
