#!/usr/bin/env python3
import argparse
import fnmatch
import functools
import re
import sys
from collections import Counter
from pathlib import Path

CELL_PREFIX = "sky130_fd_sc_hd__"

# A swap keeps the instance name and replaces a banned cell with an allowed one of the same
# function. Buffers and delay cells are one function, inverters another.
BUFFERS = {"buf", "clkbuf", "bufbuf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s", "dlymetal6s4s",
           "dlymetal6s6s", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25", "clkdlybuf4s50", "lpflow_clkbufkapwr"}
INVERTERS = {"inv", "clkinv", "clkinvlp", "bufinv", "lpflow_clkinvkapwr"}

ROUTE_START = re.compile(r"\s+(?=NEW\s|\+\s*(?:ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|VIA|USE|SOURCE|WEIGHT|ORIGINAL"
                         r"|PATTERN|ESTCAP|FIXEDBUMP|VOLTAGE|PROPERTY)\b)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
STATEMENT = re.compile(r"-\s+(\S+)\s*([^;]*);")

# DEF orientations as (x, y) -> (x', y') about the origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def section(text, name, path, required=True):
    start = text.find(f"\n{name} ")
    if start < 0:
        if required:
            raise Unreadable(f"{path} has no {name} section")
        return ""
    start = text.index("\n", start + 1)
    end = text.find(f"\nEND {name}", start)
    if end < 0:
        raise Unreadable(f"{path}: {name} has no END")
    return text[start:end]


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None
    layout = {}

    # OUTLINE
    header = text[:text.find("\nCOMPONENTS ")]
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", header, re.M)
    die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", header, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    layout["units"] = int(units.group(1))
    layout["die"] = tuple((int(x), int(y)) for x, y in POINT.findall(die.group(1)))
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"(?:\s+STEP\s+(\d+)\s+(\d+))?)?", header, re.M)
    if not rows:
        raise Unreadable(f"{path} has no ROW")
    layout["rows"] = Counter(rows)

    # COMPONENTS
    components = {}
    for match in STATEMENT.finditer(section(text, "COMPONENTS", path)):
        master, _, rest = match.group(2).partition(" ")
        place = PLACEMENT.search(rest)
        components[match.group(1)] = (master, (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None)
    if not components:
        raise Unreadable(f"{path} has no components")
    layout["components"] = components

    # NETLIST INSTANCES
    # An instance belongs to the netlist when a signal net connects it, so fill, decap and tap
    # cells, which touch only the supplies, drop out. Routing points start with a digit, '-'
    # or '*', so only connections match the pattern.
    connected = set(re.findall(r"\(\s*([^\d\s*(-]\S*)\s+\S+\s*\)", section(text, "NETS", path))) & components.keys()
    if not connected:
        raise Unreadable(f"{path}: no net connects an instance")
    layout["netlist"] = connected

    # PINS
    pins = {}
    for match in STATEMENT.finditer(section(text, "PINS", path)):
        pins[match.group(1)] = read_pin(match.group(2))
    layout["pins"] = pins

    # SUPPLY WIRES
    layout["special"] = {match.group(1): match.group(2) for match in STATEMENT.finditer(section(text, "SPECIALNETS", path))}
    layout["vias"] = {match.group(1): " ".join(match.group(2).split())
                      for match in STATEMENT.finditer(section(text, "VIAS", path, required=False))}
    return layout


def read_pin(text):
    use = re.search(r"\+\s*USE\s+(\w+)", text)
    ports = re.split(r"\+\s*PORT\b", text)
    shapes = []
    for port in ports[1:] if len(ports) > 1 else ports:
        place = PLACEMENT.search(port)
        if not place:
            shapes.append(("unplaced", " ".join(port.split())))
            continue
        turn = ORIENTATIONS[place.group(4)]
        origin_x, origin_y = int(place.group(2)), int(place.group(3))

        def absolute(points):
            return [(origin_x + x, origin_y + y) for x, y in (turn(int(a), int(b)) for a, b in points)]

        for kind, layer, points in re.findall(r"\+\s*(LAYER|POLYGON)\s+(\S+)[^(+]*((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+)", port):
            corners = absolute(POINT.findall(points))
            if kind == "LAYER":
                xs, ys = [x for x, _ in corners], [y for _, y in corners]
                corners = [(min(xs), min(ys)), (max(xs), max(ys))]
            shapes.append((layer, tuple(corners)))
        for via, x, y in re.findall(r"\+\s*VIA\s+(\S+)[^(+]*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            shapes.append((via, tuple(absolute([(x, y)]))))
    return {"use": use.group(1) if use else "SIGNAL", "shapes": tuple(sorted(shapes))}


def wire_segments(text):
    """Each wire, via, rectangle or polygon of a special net, with '*' resolved, as one string."""
    segments = Counter()
    for piece in ROUTE_START.split(text)[1:]:
        words = piece.split()
        if words[0] == "NEW":
            words = words[1:]
        elif words[1] in ("ROUTED", "FIXED", "COVER"):
            words = words[2:]
        elif words[1] == "SHIELD":
            words = words[3:]
        elif words[1] in ("RECT", "POLYGON", "VIA"):
            words = words[1:]
        else:
            continue
        if "*" in words:
            last = (None, None)
            for index, word in enumerate(words):
                if word == "(" and index + 2 < len(words):
                    for offset in (1, 2):
                        if words[index + offset] == "*":
                            words[index + offset] = last[offset - 1]
                    last = (words[index + 1], words[index + 2])
        segments[" ".join(words)] += 1
    return segments


def read_banned(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read the banned cell list {path}: {error.strerror}") from None
    # One cell a line, or the kit's table, whose first column is the cell
    names = [line.split("#")[0].split() for line in lines]
    names = [words[0] for words in names if words and words[0] != "cell"]
    if not names:
        raise Unreadable(f"the banned cell list {path} names no cell")
    return names


@functools.cache
def is_banned(master, banned):
    short = master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master
    return any(fnmatch.fnmatchcase(master if "__" in name else short, name) for name in banned)


def function(master):
    base = re.sub(r"_\d+$", "", master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master)
    return "buffer" if base in BUFFERS else "inverter" if base in INVERTERS else base


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def place_text(master, place, units):
    if place is None:
        return f"{master} unplaced"
    return f"{master} at ({microns(place[0], units)}, {microns(place[1], units)}) {place[2]}"


def shape_text(shape, units):
    layer, points = shape
    if isinstance(points, str):
        return f"{layer} {points}"
    return layer + " " + " ".join(f"({microns(x, units)}, {microns(y, units)})" for x, y in points)


def show(items, limit=10):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:limit])
    return shown + (f" and {len(items) - limit} more" if len(items) > limit else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen_def")
    parser.add_argument("eco_def")
    parser.add_argument("--banned", default="build/kit/banned_cells.tsv")
    parser.add_argument("--limit-percent", type=float, default=5.0)
    parser.add_argument("--supply", action="append", default=None)
    parser.add_argument("--no-cell-bound", action="store_true",
                        help="a new layout inside the frozen abstract: cells are counted but not bounded")
    parser.add_argument("--held-places", action="store_true",
                        help="a cell that keeps its master must keep its place, and moves are not counted")
    arguments = parser.parse_args()
    supplies = arguments.supply or ["vccd1", "vssd1"]
    faults = []

    def fail(text):
        faults.append(text)
        print(f"FAIL {text}")

    try:
        banned = tuple(read_banned(arguments.banned))
        frozen = read_def(arguments.frozen_def)
        eco = read_def(arguments.eco_def)
    except Unreadable as error:
        print(f"FAIL {error}")
        print("FAIL")
        return 1
    if frozen["units"] != eco["units"]:
        fail(f"units: {frozen['units']} per micron in the frozen layout, {eco['units']} in the ECO")
    old, new = frozen["components"], eco["components"]
    units = frozen["units"]

    # BANNED CELLS
    found = Counter()
    examples = {}
    for name, (master, _) in new.items():
        if is_banned(master, banned):
            found[master] += 1
            examples.setdefault(master, []).append(name)
    for master, count in sorted(found.items()):
        fail(f"banned: {master} in {count} instance{'s' * (count != 1)} of the ECO layout ({show(examples[master], 3)})")
    print(f"banned cells: {sum(found.values())} in the ECO layout, of {len(banned)} names in {arguments.banned}")

    # INSTANCE CHANGES
    # The base is the frozen netlist. A swap of a banned cell may move it, and is not counted.
    base = frozen["netlist"]
    added = sorted(eco["netlist"] - base)
    removed = sorted(base - eco["netlist"])
    swapped, swapped_moved, resized, moved = [], 0, [], []
    for name in sorted(base & eco["netlist"]):
        (was_master, was_place), (master, place) = old[name], new[name]
        if was_master != master:
            if is_banned(was_master, banned) and not is_banned(master, banned) and function(was_master) == function(master):
                swapped.append(name)
                swapped_moved += was_place != place
            else:
                resized.append(f"{name} ({was_master} to {master})")
        elif was_place != place:
            moved.append(name)
    changed = len(added) + len(removed) + len(resized) + (0 if arguments.held_places else len(moved))
    percent = 100.0 * changed / len(base)
    if arguments.held_places and moved:
        fail(f"instances: {len(moved)} cells that keep their master moved ({show(moved, 5)})")
    if percent > arguments.limit_percent and not arguments.no_cell_bound:
        fail(f"instances: {changed} of {len(base)} changed besides swaps ({percent:.2f}%, limit {arguments.limit_percent:g}%)")
        for label, items in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            if items:
                print(f"  {label}: {show(items, 5)}")
    print(f"instances: base {len(base)}, swapped {len(swapped)} ({swapped_moved} of them moved), added {len(added)}, "
          f"removed {len(removed)}, resized {len(resized)}, moved {len(moved)}, changed {changed} ({percent:.2f}%, "
          + (f"limit {arguments.limit_percent:g}%)" if not arguments.no_cell_bound else "not bounded)"))

    # MACROS
    old_macros = {name: value for name, value in old.items() if not value[0].startswith(CELL_PREFIX)}
    new_macros = {name: value for name, value in new.items() if not value[0].startswith(CELL_PREFIX)}
    for name in sorted(old_macros.keys() | new_macros.keys()):
        if name not in new_macros:
            fail(f"macro: {name} removed")
        elif name not in old_macros:
            fail(f"macro: {name} added, {place_text(*new_macros[name], units)}")
        elif old_macros[name] != new_macros[name]:
            fail(f"macro: {name} was {place_text(*old_macros[name], units)}, is {place_text(*new_macros[name], units)}")
    print(f"macros: {len(old_macros)} in the frozen layout, {len(new_macros)} in the ECO")

    # PIN SHAPES
    old_pins, new_pins = frozen["pins"], eco["pins"]
    for name in sorted(old_pins.keys() | new_pins.keys()):
        if name not in new_pins:
            fail(f"pin: {name} removed")
        elif name not in old_pins:
            fail(f"pin: {name} added")
        elif old_pins[name]["shapes"] != new_pins[name]["shapes"]:
            lost = [shape_text(shape, units) for shape in old_pins[name]["shapes"] if shape not in new_pins[name]["shapes"]]
            gained = [shape_text(shape, units) for shape in new_pins[name]["shapes"] if shape not in old_pins[name]["shapes"]]
            fail(f"pin: {name} shapes changed, was {show(lost, 2)}, is {show(gained, 2)}")
    print(f"pins: {len(old_pins)} in the frozen layout, {len(new_pins)} in the ECO")

    # PIN ORDER
    # Signal pins by die edge, north and south from west to east, east and west from south to north.
    def pin_order(layout):
        xs = [x for x, _ in layout["die"]]
        ys = [y for _, y in layout["die"]]
        edges = {}
        for name, pin in layout["pins"].items():
            points = [point for _, shape in pin["shapes"] if isinstance(shape, tuple) for point in shape]
            if pin["use"] in ("POWER", "GROUND") or not points:
                continue
            x = (min(p[0] for p in points) + max(p[0] for p in points)) / 2
            y = (min(p[1] for p in points) + max(p[1] for p in points)) / 2
            distance = {"west": x - min(xs), "east": max(xs) - x, "south": y - min(ys), "north": max(ys) - y}
            edge = min(distance, key=distance.get)
            edges.setdefault(edge, []).append((x if edge in ("north", "south") else y, name))
        return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}

    old_order, new_order = pin_order(frozen), pin_order(eco)
    for edge in sorted(old_order.keys() | new_order.keys()):
        was, now = old_order.get(edge, []), new_order.get(edge, [])
        if was != now:
            index = next((i for i, (a, b) in enumerate(zip(was, now)) if a != b), min(len(was), len(now)))
            fail(f"pin order: {edge} edge differs from position {index + 1}, was {show(was[index:], 3)}, is {show(now[index:], 3)}")
    print(f"pin order: {sum(len(pins) for pins in old_order.values())} signal pins on {len(old_order)} edges")

    # OUTLINE
    if frozen["die"] != eco["die"]:
        fail(f"outline: die was {shape_text(('', frozen['die']), units).strip()}, is {shape_text(('', eco['die']), units).strip()}")
    if frozen["rows"] != eco["rows"]:
        lost = list((frozen["rows"] - eco["rows"]).elements())
        gained = list((eco["rows"] - frozen["rows"]).elements())
        fail(f"outline: core rows changed, {len(lost)} removed ({show(lost, 2)}), {len(gained)} added ({show(gained, 2)})")
    print(f"outline: die {shape_text(('', frozen['die']), units).strip()}, {sum(frozen['rows'].values())} rows")

    # POWER GRID
    for supply in supplies:
        if supply not in frozen["special"] or supply not in eco["special"]:
            fail(f"power grid: {supply} is not a special net of both layouts")
            continue
        was, now = wire_segments(frozen["special"][supply]), wire_segments(eco["special"][supply])
        if was != now:
            lost = list((was - now).elements())
            gained = list((now - was).elements())
            fail(f"power grid: {supply} lost {len(lost)} shapes ({show(lost, 2)}) and gained {len(gained)} ({show(gained, 2)})")
        used = {word for segment in was for word in segment.split() if word in frozen["vias"]}
        for via in sorted(used):
            if frozen["vias"][via] != eco["vias"].get(via):
                fail(f"power grid: via {via} of {supply} is defined differently or missing in the ECO")
        print(f"power grid: {supply} has {sum(was.values())} shapes in the frozen layout, {sum(now.values())} in the ECO")

    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
