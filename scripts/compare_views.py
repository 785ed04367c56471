#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
TIME_UNITS = {"1ns": 1.0, "100ps": 0.1, "10ps": 0.01, "1ps": 0.001}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


# TOKENS
def tokenize(path, text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\\(?=\r?\n)", " ", text)
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        position = 0
        for match in TOKEN.finditer(line):
            if line[position:match.start()].strip():
                raise SystemExit(f"FAIL {path}:{number}: cannot read '{line.strip()}'")
            tokens.append((match.group(), number))
            position = match.end()
        if line[position:].strip():
            raise SystemExit(f"FAIL {path}:{number}: cannot read '{line.strip()}'")
    return tokens


# GROUPS AND ATTRIBUTES
def parse(path, tokens):
    root = Group("file", [], 0)
    stack = [root]
    index = 0

    def fail(message):
        number = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        raise SystemExit(f"FAIL {path}:{number}: {message}")

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            fail("file ends inside a statement")
        word = tokens[index][0]
        if expected is not None and word != expected:
            fail(f"expected '{expected}', found '{word}'")
        index += 1
        return word

    while index < len(tokens):
        word, line = tokens[index]
        if word == "}":
            if len(stack) == 1:
                fail("unmatched '}'")
            stack.pop()
            index += 1
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            continue
        if word in "(){}:;,":
            fail(f"unexpected '{word}'")
        name = take()
        following = take()
        if following == ":":
            value = []
            while index < len(tokens) and tokens[index][0] != ";":
                if tokens[index][0] in "{}":
                    fail(f"attribute {name} has no ';'")
                value.append(take())
            take(";")
            stack[-1].attributes[name] = unquote(" ".join(value))
        elif following == "(":
            arguments = []
            while index < len(tokens) and tokens[index][0] != ")":
                argument = take()
                if argument != ",":
                    arguments.append(unquote(argument))
            take(")")
            if index < len(tokens) and tokens[index][0] == "{":
                take("{")
                group = Group(name, arguments, line)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if index < len(tokens) and tokens[index][0] == ";":
                    take(";")
                stack[-1].complex.append((name, arguments, line))
        else:
            fail(f"'{name}' is followed by '{following}'")
    if len(stack) != 1:
        raise SystemExit(f"FAIL {path}: group {stack[-1].kind} from line {stack[-1].line} is never closed")
    return root


def numbers(path, line, text):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise SystemExit(f"FAIL {path}:{line}: '{text}' is not a list of numbers")


# TABLES OF ONE VIEW
def read_view(path, design):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL {path}: no such file")
    with open(path) as channel:
        root = parse(path, tokenize(path, channel.read()))
    libraries = root.children("library")
    if len(libraries) != 1:
        raise SystemExit(f"FAIL {path}: {len(libraries)} library groups, expected one")
    library = libraries[0]

    unit = library.attributes.get("time_unit", "").replace(" ", "")
    if unit not in TIME_UNITS:
        raise SystemExit(f"FAIL {path}: time_unit '{unit}' is not one of {', '.join(TIME_UNITS)}")
    scale = TIME_UNITS[unit]
    units = {"time_unit": unit}
    units["capacitive_load_unit"] = next(
        (" ".join(arguments) for name, arguments, _ in library.complex if name == "capacitive_load_unit"), None)

    templates = {}
    for template in library.children("lu_table_template"):
        indices = {name: numbers(path, line, arguments[0])
                   for name, arguments, line in template.complex if name.startswith("index_")}
        templates[template.arguments[0]] = indices

    cells = [cell for cell in library.children("cell") if cell.arguments[:1] == [design]]
    if len(cells) != 1:
        raise SystemExit(f"FAIL {path}: {len(cells)} cells named {design}, expected one")

    arcs = {}
    pins = []

    def collect(group):
        for child in group.groups:
            if child.kind in ("pin", "bus", "bundle"):
                pins.append(child)
                collect(child)
    collect(cells[0])
    if not pins:
        raise SystemExit(f"FAIL {path}: cell {design} has no pins")

    for pin in pins:
        for timing in pin.children("timing"):
            related = timing.attributes.get("related_pin", "")
            timing_type = timing.attributes.get("timing_type", "combinational")
            # The views keep their early times in a second group with an sdf_cond, so the
            # condition joins the key to keep the two groups apart.
            condition = ""
            if "sdf_cond" in timing.attributes:
                condition = "early"
            elif "when" in timing.attributes:
                condition = f"when {timing.attributes['when']}"
            for table in timing.groups:
                if table.kind not in TABLES:
                    raise SystemExit(f"FAIL {path}:{table.line}: {table.kind} table is not compared")
                if not table.arguments:
                    raise SystemExit(f"FAIL {path}:{table.line}: {table.kind} names no template")
                template_name = table.arguments[0]
                if template_name == "scalar":
                    indices = {}
                elif template_name in templates:
                    indices = dict(templates[template_name])
                else:
                    raise SystemExit(f"FAIL {path}:{table.line}: no template {template_name}")
                rows = []
                for name, arguments, line in table.complex:
                    if name.startswith("index_"):
                        indices[name] = numbers(path, line, arguments[0])
                    elif name == "values":
                        rows = [numbers(path, line, row) for row in arguments]
                if "index_3" in indices:
                    raise SystemExit(f"FAIL {path}:{table.line}: {table.kind} table has three indices")
                if not rows:
                    raise SystemExit(f"FAIL {path}:{table.line}: {table.kind} table holds no values")
                width = len(indices.get("index_2", [])) or len(indices.get("index_1", [])) or 1
                height = len(indices.get("index_1", [])) if "index_2" in indices else 1
                if len(rows) != height or any(len(row) != width for row in rows):
                    lengths = sorted({len(row) for row in rows})
                    raise SystemExit(f"FAIL {path}:{table.line}: {table.kind} table holds {len(rows)} rows "
                                     f"of {' or '.join(map(str, lengths))} values for a {height} by {width} index")
                for pin_name in pin.arguments:
                    key = (pin_name, related, timing_type, condition, table.kind)
                    if key in arcs:
                        raise SystemExit(f"FAIL {path}:{table.line}: a second {describe(key)}")
                    values = [value * scale for row in rows for value in row]
                    arcs[key] = (indices, values)
    return units, arcs


def describe(key):
    pin, related, timing_type, condition, table = key
    source = f"``{pin}`` from ``{related}``" if related else f"``{pin}``"
    return " ".join(word for word in (source + ",", timing_type, condition, table) if word)


def index_changes(old_indices, new_indices):
    changes = []
    for name in sorted(set(old_indices) | set(new_indices)):
        old_points = old_indices.get(name, [])
        new_points = new_indices.get(name, [])
        if len(old_points) != len(new_points):
            changes.append(f"{name} of {len(old_points)} points against {len(new_points)}")
            continue
        for point, (old_point, new_point) in enumerate(zip(old_points, new_points), 1):
            if old_point != new_point:
                changes.append(f"{name} point {point} {old_point:g} against {new_point:g}")
    return ", ".join(changes)


# RESAMPLING
# The index points follow each port's own load and limits, so a new extraction moves them.
# The new table is read at the old points, linear between points and beyond the ends, as a
# timer reads a table.
def interpolate(points, values, point):
    if len(points) == 1:
        return values[0]
    upper = 1
    while upper < len(points) - 1 and points[upper] < point:
        upper += 1
    lower = upper - 1
    share = (point - points[lower]) / (points[upper] - points[lower])
    return values[lower] + share * (values[upper] - values[lower])


def resample(indices, values, points):
    first = indices.get("index_1", [0.0])
    if "index_2" not in indices:
        return [interpolate(first, values, point) for point in points.get("index_1", [0.0])]
    second = indices["index_2"]
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    result = []
    for point_1 in points["index_1"]:
        for point_2 in points["index_2"]:
            column = [interpolate(second, row, point_2) for row in rows]
            result.append(interpolate(first, column, point_1))
    return result


def group_of(key):
    _, _, timing_type, _, table = key
    if timing_type in ("rising_edge", "falling_edge") and table in DELAY_TABLES:
        return "arrival"
    if timing_type.startswith("setup_") and table in CONSTRAINT_TABLES:
        return "setup"
    if timing_type.startswith("hold_") and table in CONSTRAINT_TABLES:
        return "hold"
    return "other"


# ONE CORNER
def compare_corner(old_path, new_path, design, skipped):
    old_units, old_arcs = read_view(old_path, design)
    new_units, new_arcs = read_view(new_path, design)
    if old_units != new_units:
        raise SystemExit(f"FAIL {new_path}: units {new_units} differ from those of {old_path}, {old_units}")

    faults = []
    for key in sorted(old_arcs.keys() - new_arcs.keys()):
        faults.append(f"{describe(key)} is in the old view only")
    for key in sorted(new_arcs.keys() - old_arcs.keys()):
        faults.append(f"{describe(key)} is in the new view only")

    largest = {group: None for group in ("arrival", "setup", "hold", "other")}
    first = dict(largest)
    present = set()
    compared = 0
    resampled = 0
    for key in sorted(old_arcs.keys() & new_arcs.keys()):
        if any(fnmatch.fnmatchcase(key[0], pattern) for pattern in skipped):
            continue
        old_indices, old_values = old_arcs[key]
        new_indices, new_values = new_arcs[key]
        present.add(group_of(key))
        if old_indices != new_indices:
            if sorted(old_indices) != sorted(new_indices):
                faults.append(f"{describe(key)} has other indices, {index_changes(old_indices, new_indices)}")
                continue
            new_values = resample(new_indices, new_values, old_indices)
            resampled += 1
        compared += 1
        for old_value, new_value in zip(old_values, new_values):
            change = new_value - old_value
            best = largest[group_of(key)]
            if best is None or abs(change) > abs(best[0]):
                largest[group_of(key)] = (change, key)
        change = new_values[0] - old_values[0]
        best = first[group_of(key)]
        if best is None or abs(change) > abs(best[0]):
            first[group_of(key)] = (change, key)

    for group in ("arrival", "setup", "hold"):
        if group not in present:
            raise SystemExit(f"FAIL {old_path}: no {group} tables to compare")
    return compared, resampled, largest, first, faults


def table_entry(entry):
    if entry is None:
        return "none"
    change, key = entry
    if change == 0:
        return "0 ns, every value equal"
    return f"{change:+.5f} ns, {describe(key)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old_dir")
    parser.add_argument("new_dir")
    parser.add_argument("design")
    parser.add_argument("corners", nargs="+")
    parser.add_argument("--skip", action="append", default=[], help="pins left out, as a pattern such as 'scan_*'")
    arguments = parser.parse_args()

    rows = []
    faults = []
    for corner in arguments.corners:
        name = f"{arguments.design}_{corner}.lib"
        compared, resampled, largest, first, corner_faults = compare_corner(
            os.path.join(arguments.old_dir, name), os.path.join(arguments.new_dir, name), arguments.design,
            arguments.skip)
        rows.append((corner, f"{compared} ({resampled} at the old index points)", largest, first))
        faults += [f"{corner}: {fault}" for fault in corner_faults]

    # LIST TABLES
    # Over every point of each table, then at each table's first point (least transition and
    # load), which is nearest a port's usual operating point.
    for title, position in (("over every table point", 2), ("at the first table point", 3)):
        print(f".. list-table:: Largest change of the {arguments.design} timing views, {title}")
        print("   :header-rows: 1")
        print()
        for line in ("Corner", "Arcs compared", "Output arrival", "Setup", "Hold", "Other tables"):
            print(f"   {'* -' if line == 'Corner' else '  -'} {line}")
        for row in rows:
            print(f"   * - {row[0]}")
            print(f"     - {row[1]}")
            for group in ("arrival", "setup", "hold", "other"):
                print(f"     - {table_entry(row[position][group])}")
        print()

    if faults:
        print()
        print("Arcs that could not be compared:")
        print()
        for fault in faults:
            print(f"- {fault}")
        print(f"FAIL arcs in one view only or on other indices: {len(faults)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
