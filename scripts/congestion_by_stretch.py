#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--layout", nargs=3, action="append", required=True, metavar=("LABEL", "REPORT", "DEF"),
                    help="a layout's label, global route congestion report and DEF")
parser.add_argument("--lef", action="append", required=True, help="abstract of each SRAM master")
parser.add_argument("--setup", required=True, help="the block's floorplan settings, with its macro_row")
args = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# SRAM SIZES
sizes = {}
for path in args.lef:
    lef = read_text(path)
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", lef, re.M | re.S)
    if not macros:
        fail(f"{path} holds no macro")
    for master, body in macros:
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
        if size is None:
            fail(f"{path} gives no size for {master}")
        sizes[master] = (float(size.group(1)), float(size.group(2)))

# MACRO ROWS
setup = read_text(args.setup)
block = re.search(r"^set macro_row \{(.*?)^\}", setup, re.M | re.S)
if block is None:
    fail(f"{args.setup} sets no macro_row")
macro_row = {}
for line in block.group(1).strip().splitlines():
    fields = line.split()
    if len(fields) != 2 or fields[1] not in ("north", "south"):
        fail(f"{args.setup}: cannot read macro_row entry '{line.strip()}'")
    macro_row[fields[0]] = fields[1]


def read_macros(path):
    """SRAM instances of a DEF as name -> (x1, y1, x2, y2) in um."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    units = None
    statement = ""
    in_components = False
    boxes = {}
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += line
                if ";" not in line:
                    continue
                fields = statement.split()
                statement = ""
                if len(fields) < 3 or fields[2] not in sizes:
                    continue
                placement = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                      " ".join(fields))
                if placement is None:
                    fail(f"{path}: SRAM {fields[1]} is not placed")
                boxes[fields[1].replace("\\", "")] = (fields[2], int(placement.group(1)),
                                                      int(placement.group(2)), placement.group(3))
    if units is None:
        fail(f"{path} has no UNITS line")
    if not in_components:
        fail(f"{path} has no COMPONENTS section")

    placed = {}
    for name, (master, x, y, orientation) in boxes.items():
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed[name] = (x / units, y / units, x / units + width, y / units + height)
    for master in sizes:
        if not any(boxes[name][0] == master for name in boxes):
            fail(f"macro {master} not found in {path}")
    return placed


def read_markers(path):
    """Congestion markers of a report as (x centre, y centre, tracks over)."""
    text = read_text(path)
    patterns = (
        re.compile(r"violation type:\s*(Horizontal|Vertical) congestion$"),
        re.compile(r"srcs:(\s+\w+:\S+)*$"),
        re.compile(r"comment:\s*capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)$"),
        re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\) on Layer \S+$"),
    )
    markers = []
    step = 0
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        match = patterns[step].match(line)
        if match is None:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        if step == 2:
            tracks = int(match.group(3))
        elif step == 3:
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            markers.append(((x1 + x2) / 2, (y1 + y2) / 2, tracks))
        step = (step + 1) % len(patterns)
    if step != 0:
        fail(f"{path} ends inside a marker")
    if not markers:
        fail(f"{path} holds no congestion marker")
    return markers


# SOUTH ROW
labels = [label for label, _, _ in args.layout]
if len(set(labels)) != len(labels):
    fail("two layouts share one label")

rows = []
for label, _, def_path in args.layout:
    placed = read_macros(def_path)
    found = {"south": [], "north": []}
    for role, row in macro_row.items():
        matches = [name for name in placed if name == f"{role}.u_macro" or name.endswith(f".{role}.u_macro")]
        if len(matches) != 1:
            fail(f"macro {role} not found in {def_path}")
        box = placed[matches[0]]
        found[row].append((box[0], box[2], role.split(".")[-1]))
    south = sorted(found["south"])
    north = sorted(found["north"])
    if len(south) < 2:
        fail(f"{args.setup} puts fewer than two macros in the south row")
    rows.append((label, def_path, south, north))

label, def_path, south, north = rows[0]
for _, other_path, other_south, _ in rows[1:]:
    if [(round(x1, 2), round(x2, 2), name) for x1, x2, name in other_south] != \
            [(round(x1, 2), round(x2, 2), name) for x1, x2, name in south]:
        fail(f"the south row of {other_path} differs from that of {def_path}")

# STRETCHES
# Cut the strip at every south-row macro's west edge, and also at a macro's east edge where
# the gap to the next is wider than the row's narrowest (the macro channel). Each macro's
# stretch then takes the channel east of it, and a wider gap is a stretch of its own. The
# last macro only closes the stretch before it, so a marker over it counts as elsewhere.
channel = min(south[i + 1][0] - south[i][1] for i in range(len(south) - 1))
stretches = []
for i in range(len(south) - 1):
    west, east, name = south[i]
    following = south[i + 1][0]
    if following - east > channel + 0.01:
        stretches.append((west, east, f"``{name}``"))
        stretches.append((east, following, "gap"))
    else:
        stretches.append((west, following, f"``{name}``"))

named = []
for west, east, name in stretches:
    above = [f"``{macro}``" for x1, x2, macro in north if x1 >= west - 0.01 and x2 <= east + 0.01]
    named.append((west, east, name + (f", under {', '.join(above)}" if above else "")))

# COUNTS
counts = {}
totals = {}
bands = {}
outside = {}
for label, report_path, _ in args.layout:
    markers = read_markers(report_path)
    tally = [[0, 0] for _ in named]
    stray = []
    for x, y, tracks in markers:
        for i, (west, east, _) in enumerate(named):
            if west <= x < east:
                tally[i][0] += 1
                tally[i][1] += tracks
                break
        else:
            stray.append((x, y, tracks))
    counts[label] = tally
    outside[label] = stray
    totals[label] = (len(markers), sum(tracks for _, _, tracks in markers))
    bands[label] = (min(y for _, y, _ in markers), max(y for _, y, _ in markers))

# TABLE
print(".. list-table:: congestion markers, and tracks over")
print("   :header-rows: 1")
print()
print("   * - stretch (x, um)")
print("     - over the south row")
for label in labels:
    print(f"     - {label}")
for i, (west, east, name) in enumerate(named):
    print(f"   * - {west:,.0f} to {east:,.0f}")
    print(f"     - {name}")
    for label in labels:
        edges, tracks = counts[label][i]
        print(f"     - {edges} ({tracks})")
print("   * - elsewhere")
print("     -")
for label in labels:
    print(f"     - {len(outside[label])} ({sum(tracks for _, _, tracks in outside[label])})")
print()

# TOTALS AND BAND
for label in labels:
    markers, tracks = totals[label]
    low, high = bands[label]
    print(f"{label}: {markers} markers over by {tracks} tracks, centres at y = {low:,.0f} to {high:,.0f} um")
    for x, y, over in outside[label]:
        print(f"{label}: elsewhere at ({x:.2f}, {y:.2f}) um, {over} over")
