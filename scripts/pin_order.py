#!/usr/bin/env python3
"""Print the signal pins of a DEF by die edge, in order along the edge."""
import re
import sys

text = open(sys.argv[1]).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
width = int(die.group(3)) / units
height = int(die.group(4)) / units
pins = text[text.index("\nPINS"):text.index("END PINS")]

# PINS BY EDGE
edges = {}
for block in pins.split("\n    - ")[1:]:
    if "USE SIGNAL" not in block and "USE CLOCK" not in block:
        continue
    name = block.split()[0]
    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    layer = re.search(r"LAYER (\S+)", block).group(1)
    x = int(place.group(1)) / units
    y = int(place.group(2)) / units
    if x < 1:
        edge = "west"
    elif x > width - 1:
        edge = "east"
    elif y < 1:
        edge = "south"
    else:
        edge = "north"
    edges.setdefault(edge, []).append((name, x, y, layer))

# ORDER
# North and south run west to east, west and east run north to south.
for edge, rows in sorted(edges.items()):
    rows.sort(key=lambda row: row[1] if edge in ("north", "south") else -row[2])
    first = rows[0]
    last = rows[-1]
    print(f"{edge}: {len(rows)} pins on {first[3]}, from ({first[1]}, {first[2]}) to ({last[1]}, {last[2]})")
    print("  " + " ".join(row[0] for row in rows))
