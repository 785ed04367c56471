#!/usr/bin/env python3
"""Write the pin table and the macro placement table of a DEF as reStructuredText."""
import argparse
import re
import sys

# Orientations as (x, y) -> (x', y') for a shape inside a pin or a cell.
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def fail(text):
    sys.exit(f"pin_table: {text}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def microns(value, units):
    return f"{value / units:.3f}"


def block_macros(lef_files):
    names = set()
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:2] == ["CLASS", "BLOCK"] and macro:
                    names.add(macro)
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    if not names:
        fail("the LEF files hold no block macro")
    return names


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# PINS
# A signal pin has one shape, placed, and that shape touches one edge of the die.
def pin_rows(statements, die, units):
    x1, y1, x2, y2 = die
    edges = {}
    for words in statements:
        if words[0] != "-":
            fail(f"unparsed pin statement: {' '.join(words[:6])}")
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        layers = [index for index, word in enumerate(words) if word == "LAYER"]
        places = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if len(layers) != 1 or len(places) != 1:
            fail(f"pin {name} has {len(layers)} shapes and {len(places)} placements, one of each expected")
        at = layers[0]
        layer = words[at + 1]
        corners = [int(words[at + 3]), int(words[at + 4]), int(words[at + 7]), int(words[at + 8])]
        at = places[0]
        origin_x, origin_y = int(words[at + 2]), int(words[at + 3])
        orientation = words[at + 5]
        if orientation not in TURNS:
            fail(f"pin {name} has orientation {orientation}")
        a = TURNS[orientation](corners[0], corners[1])
        b = TURNS[orientation](corners[2], corners[3])
        box = (origin_x + min(a[0], b[0]), origin_y + min(a[1], b[1]),
               origin_x + max(a[0], b[0]), origin_y + max(a[1], b[1]))
        if box[3] == y2:
            edge = "north"
        elif box[1] == y1:
            edge = "south"
        elif box[0] == x1:
            edge = "west"
        elif box[2] == x2:
            edge = "east"
        else:
            fail(f"pin {name} does not touch the die edge")
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        edges.setdefault(edge, []).append((name, centre, layer, words[places[0]]))
    if not edges:
        fail("no signal pins")

    # North and south run west to east, west and east run north to south.
    rows = []
    for edge in ("north", "west", "south", "east"):
        pins = edges.get(edge, [])
        pins.sort(key=lambda pin: pin[1][0] if edge in ("north", "south") else -pin[1][1])
        for order, (name, centre, layer, status) in enumerate(pins, 1):
            rows.append([f"``{name}``", edge, str(order), microns(centre[0], units),
                         microns(centre[1], units), layer, status.lower()])
    return rows


# MACROS
# Block macros, the north row and then the south row, each west to east.
def macro_rows(statements, masters, die, units):
    middle = (die[1] + die[3]) / 2
    found = []
    for words in statements:
        if words[0] != "-":
            fail(f"unparsed component statement: {' '.join(words[:6])}")
        if words[2] not in masters:
            continue
        places = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if len(places) != 1:
            fail(f"macro {words[1]} is not placed")
        at = places[0]
        x, y = int(words[at + 2]), int(words[at + 3])
        found.append(("north" if y > middle else "south", x, y, words[1], words[2], words[at + 5]))
    if not found:
        fail("no block macros in the DEF")
    found.sort(key=lambda macro: (macro[0] != "north", macro[1]))
    return [[f"``{name}``", master, row, microns(x, units), microns(y, units), orientation]
            for row, x, y, name, master, orientation in found]


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
parser.add_argument("--pins", required=True, help="pin table to write")
parser.add_argument("--macros", required=True, help="macro table to write")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units_match or not die_match:
    fail("no UNITS or rectangular DIEAREA")
units = int(units_match.group(1))
die = tuple(int(value) for value in die_match.groups())
source = f"Generated by ``scripts/pin_table.py`` from ``{arguments.def_file}``."

# TABLES
pins = pin_rows(section(text, "PINS"), die, units)
lines = [source, ""] + simple_table(["pin", "edge", "order", "x (um)", "y (um)", "layer", "status"], pins)
with open(arguments.pins, "w") as output:
    output.write("\n".join(lines) + "\n")

macros = macro_rows(section(text, "COMPONENTS"), block_macros(arguments.lef), die, units)
lines = [source, ""] + simple_table(["instance", "master", "row", "x (um)", "y (um)", "orientation"], macros)
with open(arguments.macros, "w") as output:
    output.write("\n".join(lines) + "\n")

print(f"{arguments.pins}: {len(pins)} pins, {arguments.macros}: {len(macros)} macros")
