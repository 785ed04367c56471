#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys

CAP_SCALE = 1.1
SCALED_LAYERS = ["met1", "met2", "met3", "met4"]
PREFIX = "sky130_fd_sc_hd__"

# BAN RULE
# Names are matched after the library prefix and an optional family prefix (lpflow_).
# Buffers and inverters of the buf, inv, clkbuf and clkinv families, with any letters after
# the family name (clkbufkapwr), are banned at drive 1. The two named delay families are
# banned at every drive. A name that matches must also have the Liberty function of a
# buffer or an inverter, one input and one output, or the cell is kept and reported.
BAN_PATTERNS = [
    re.compile(r"^(?:[a-z]+_)?(?:clk)?(?:buf|inv)[a-z]*_1$"),
    re.compile(r"^(?:[a-z]+_)?(?:dlygate4sd1|dlymetal6s2s)_\d+$"),
]

# Delays for choosing between replacements are read at this input slew and load.
REFERENCE_SLEW_NS = 0.1
REFERENCE_LOAD_PF = 0.005


def fail(message):
    sys.exit(f"derive_kit: {message}")


# LIBERTY GROUPS
# (header, start, body, end) of each group directly inside text[begin:finish], past strings
# and comments. start is where the header's line begins, body the character after the
# opening brace and end the character after the closing one.
def child_groups(text, begin, finish):
    groups = []
    depth = 0
    header_from = begin
    open_at = None
    position = begin
    token = re.compile(r'[{};"]|/\*')
    while True:
        match = token.search(text, position, finish)
        if match is None:
            break
        symbol = match.group(0)
        position = match.end()
        if symbol == '"':
            position = text.index('"', position) + 1
        elif symbol == "/*":
            position = text.index("*/", position) + 2
        elif symbol == ";":
            if depth == 0:
                header_from = position
        elif symbol == "{":
            if depth == 0:
                open_at = match.start()
                raw = text[header_from:open_at]
                header = re.sub(r"/\*.*?\*/", "", raw, flags=re.S).strip()
                lead = header_from + len(raw) - len(raw.lstrip())
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                line_start = text.rfind("\n", 0, lead) + 1
                groups.append((header, max(line_start, header_from), open_at + 1, position))
                header_from = position
            if depth < 0:
                fail("unbalanced braces in Liberty")
    return groups


def group_name(header, kind):
    match = re.fullmatch(kind + r'\s*\(\s*"?([^")]*?)"?\s*\)', header, re.S)
    return match.group(1) if match else None


# Text of a group without its child groups, so that attributes are read at its own level.
def own_text(text, body, end, children):
    pieces = []
    position = body
    for _, start, _, child_end in children:
        pieces.append(text[position:start])
        position = child_end
    pieces.append(text[position:end])
    return "".join(pieces)


def attribute(text, name):
    match = re.search(r"\b" + name + r'\s*:\s*"?([^";]*)"?\s*;', text)
    return match.group(1).strip() if match else None


def table_value(body, slew, load):
    index_1 = [float(value) for value in re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1).split(",")]
    index_2 = [float(value) for value in re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1).split(",")]
    rows = re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    values = [[float(value) for value in row.split(",")] for row in rows]

    def bracket(axis, point):
        for i in range(len(axis) - 1):
            if axis[i] <= point <= axis[i + 1]:
                return i
        return 0 if point < axis[0] else len(axis) - 2

    i = bracket(index_1, slew)
    j = bracket(index_2, load)
    u = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    v = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


# One record for each cell: pins by direction, output functions, footprint and the mean of
# rise and fall delay over its arcs at the reference point.
def read_cells(text):
    libraries = child_groups(text, 0, len(text))
    if len(libraries) != 1 or group_name(libraries[0][0], "library") is None:
        fail("expected one library group")
    _, _, library_body, library_end = libraries[0]
    cells = {}
    for header, start, body, end in child_groups(text, library_body, library_end - 1):
        name = group_name(header, "cell")
        if name is None:
            continue
        record = {"span": (start, end), "inputs": [], "outputs": {}, "delays": []}
        cell_groups = child_groups(text, body, end - 1)
        record["footprint"] = attribute(own_text(text, body, end, cell_groups), "cell_footprint")
        for pin_header, _, pin_body, pin_end in cell_groups:
            pin = group_name(pin_header, "pin")
            if pin is None:
                continue
            pin_groups = child_groups(text, pin_body, pin_end - 1)
            pin_text = own_text(text, pin_body, pin_end, pin_groups)
            direction = attribute(pin_text, "direction")
            if direction == "input":
                record["inputs"].append(pin)
            elif direction == "output":
                record["outputs"][pin] = attribute(pin_text, "function")
                for timing_header, _, timing_body, timing_end in pin_groups:
                    if not timing_header.startswith("timing"):
                        continue
                    for table_header, _, table_body, table_end in child_groups(text, timing_body, timing_end - 1):
                        if table_header.startswith(("cell_rise", "cell_fall")):
                            record["delays"].append(table_value(text[table_body:table_end],
                                                                REFERENCE_SLEW_NS, REFERENCE_LOAD_PF))
        cells[name] = record
    return cells


# Buffer or inverter: one input, one output whose function is that input or its complement.
def unary_function(record):
    if len(record["inputs"]) != 1 or len(record["outputs"]) != 1:
        return None
    source = record["inputs"][0]
    function = re.sub(r"[\s()]", "", next(iter(record["outputs"].values())) or "")
    if function == source:
        return "buffer"
    if function in ("!" + source, source + "'"):
        return "inverter"
    return None


def delay(record):
    return sum(record["delays"]) / len(record["delays"]) if record["delays"] else 0.0


def lef_widths(path):
    widths = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and name:
            widths[name] = float(words[1])
    return widths


def routing_layers(path):
    layers = []
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
            name = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and name:
            layers.append([name, None])
        elif len(words) >= 2 and words[0] == "WIDTH" and layers and layers[-1][0] == name and layers[-1][1] is None:
            layers[-1][1] = float(words[1])
    return layers


# REPLACEMENT RULE
# Among the allowed cells with the same function and the same signal pins, the replacement
# is the one with the same Liberty footprint if there is one, then the nearest width in the
# rows, then the nearest delay at the reference point.
def replacement(name, cells, banned, dont_use, widths):
    record = cells[name]
    candidates = []
    for other, other_record in cells.items():
        if other in banned or any(fnmatch.fnmatchcase(other, pattern) for pattern in dont_use):
            continue
        if other not in widths or unary_function(other_record) != unary_function(record):
            continue
        if other_record["inputs"] != record["inputs"] or list(other_record["outputs"]) != list(record["outputs"]):
            continue
        candidates.append((other_record["footprint"] != record["footprint"],
                           abs(widths[other] - widths[name]),
                           abs(delay(other_record) - delay(record)), other))
    if not candidates:
        fail(f"no allowed cell has the function of {name}")
    return min(candidates)[3]


# LIBERTY
# The derived Liberty is the kit's without the banned cells. A second file holds the banned
# cells alone, under a library name of its own, so that a netlist of the frozen design can
# still be read beside the derived Liberty.
def derive_liberty(source, target, banned_target, banned):
    text = source.read_text()
    cells = read_cells(text)
    missing = [name for name in banned if name not in cells]
    if missing:
        fail(f"{source.name} lacks {' '.join(missing)}")
    spans = sorted(cells[name]["span"] for name in banned)
    pieces = []
    position = 0
    for start, end in spans:
        pieces.append(text[position:start])
        position = end + 1 if text[end:end + 1] == "\n" else end
    pieces.append(text[position:])
    derived = "".join(pieces)
    left = read_cells(derived)
    if any(name in left for name in banned) or len(left) != len(cells) - len(banned):
        fail(f"{target.name}: banned cells still present")
    target.write_text(derived)

    header = text[:min(cell["span"][0] for cell in cells.values())]
    header = re.sub(r'(library\s*\(\s*"?)([^")]+)', r"\1\2_banned", header, count=1)
    alone = header + "".join(text[start:end] + "\n" for start, end in spans) + "}\n"
    if sorted(read_cells(alone)) != sorted(banned):
        fail(f"{banned_target.name}: does not hold exactly the banned cells")
    banned_target.write_text(alone)
    return len(cells), len(left)


# PLACEMENT AND GLOBAL-ROUTE WIRE VALUES
# Capacitance of met1 to met4 is scaled. li1, met5, resistances and vias stay.
def derive_set_rc(source, target):
    lines = source.read_text().splitlines(keepends=True)
    found = {}
    pattern = re.compile(r"^(\s*set_layer_rc\s+-layer\s+(\S+)\s+.*-capacitance\s+)(\S+)(.*)$", re.S)
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if match and match.group(2) in SCALED_LAYERS:
            value = float(match.group(3))
            scaled = f"{value * CAP_SCALE:.6E}"
            lines[number] = match.group(1) + scaled + match.group(4)
            found.setdefault(match.group(2), []).append((value, scaled))
    for layer in SCALED_LAYERS:
        if len(found.get(layer, [])) != 1:
            fail(f"{source}: {len(found.get(layer, []))} set_layer_rc lines for {layer}")
    target.write_text("".join(lines))
    return {layer: found[layer][0] for layer in SCALED_LAYERS}


# EXTRACTION RULES
# OpenRCX numbers the routing layers from 1 in the technology LEF's order (li1 is Metal 1,
# met1 Metal 2 and so on), and each table belongs to the wire's layer named after Metal.
# A row of a DIST table holds distance, coupling, fringe and resistance. Coupling and fringe
# of every OVER, UNDER, DIAGUNDER and OVERUNDER table of met1 to met4 are scaled. RESOVER
# tables hold two distances, an unused column and resistance, and stay as they are.
def derive_rules(source, target, layers):
    numbers = {name: index + 1 for index, (name, _) in enumerate(layers)}
    scaled_numbers = {numbers[layer] for layer in SCALED_LAYERS}
    widths = {index + 1: width for index, (_, width) in enumerate(layers)}
    out = []
    metal = None
    resistance = False
    in_table = False
    counts = {}
    sample = None
    for line in source.read_text().splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["LayerCount"] and int(words[1]) != len(layers):
            fail(f"{source.name}: LayerCount {words[1]}, the LEF has {len(layers)} routing layers")
        if words[:1] == ["Metal"]:
            metal = int(words[1])
            resistance = "RESOVER" in words
        elif words[:1] == ["DIST"]:
            width = float(words[words.index("width") + 1])
            if abs(width - widths[metal]) > 1e-6:
                fail(f"{source.name}: Metal {metal} tables have width {width}, LEF layer {layers[metal - 1][0]} has {widths[metal]}")
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and len(words) == 4 and metal in scaled_numbers and not resistance:
            distance, coupling, fringe, res = words
            new = f"{distance} {float(coupling) * CAP_SCALE:g} {float(fringe) * CAP_SCALE:g} {res}\n"
            if sample is None and float(coupling) > 0:
                sample = (metal, line.strip(), new.strip())
            line = new
            counts[metal] = counts.get(metal, 0) + 1
        elif in_table and len(words) != 4:
            fail(f"{source.name}: unexpected row in a DIST table: {line.strip()}")
        out.append(line)
    for number in scaled_numbers:
        if counts.get(number, 0) == 0:
            fail(f"{source.name}: no capacitance rows for Metal {number}")
    target.write_text("".join(out))
    return counts, sample


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    library_dir = pathlib.Path(args.pdk_root) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
    rules_dir = pathlib.Path(args.pdk_root) / "sky130A/libs.tech/openlane"
    log = []

    # BANNED CELLS AND THEIR REPLACEMENTS
    # The ban and the replacements are decided on the typical corner. Each corner's Liberty
    # must hold every banned cell.
    typical = [corner for corner in args.corners if corner.startswith("tt_")]
    if not typical:
        fail("no typical corner among " + " ".join(args.corners))
    cells = read_cells((library_dir / f"{PREFIX}{typical[0]}.lib").read_text())
    widths = lef_widths(args.cell_lef)
    banned = []
    for name in sorted(cells):
        base = name[len(PREFIX):] if name.startswith(PREFIX) else name
        if not any(pattern.match(base) for pattern in BAN_PATTERNS):
            continue
        if unary_function(cells[name]) is None:
            log.append(f"name matches the ban but the function differs, kept: {name}")
            continue
        banned.append(name)
    if not banned:
        fail("no cell matches the ban")
    with open(out / "banned_cells.tsv", "w") as record:
        record.write("cell\tfunction\tfootprint\twidth_um\tdelay_ns\treplacement\treplacement_width_um\treplacement_delay_ns\n")
        for name in banned:
            chosen = replacement(name, cells, set(banned), args.dont_use, widths)
            record.write(f"{name}\t{unary_function(cells[name])}\t{cells[name]['footprint']}\t{widths[name]:.2f}\t"
                         f"{delay(cells[name]):.4f}\t{chosen}\t{widths[chosen]:.2f}\t{delay(cells[chosen]):.4f}\n")
            log.append(f"banned {name} -> {chosen}")

    # LIBERTY FOR EACH CORNER
    for corner in args.corners:
        name = f"{PREFIX}{corner}.lib"
        before, after = derive_liberty(library_dir / name, out / name, out / f"banned_cells_{corner}.lib", banned)
        log.append(f"{name}: {before} cells, {after} kept")

    # WIRE VALUES
    for layer, (value, scaled) in derive_set_rc(pathlib.Path(args.platform_dir) / "setRC.tcl", out / "setRC.tcl").items():
        log.append(f"setRC.tcl {layer} capacitance {value:.6E} -> {scaled} pF/um")

    layers = routing_layers(args.tech_lef)
    for model in ("min", "nom", "max"):
        name = f"rules.openrcx.sky130A.{model}.calibre"
        counts, sample = derive_rules(rules_dir / name, out / name, layers)
        rows = ", ".join(f"{layers[number - 1][0]} {count}" for number, count in sorted(counts.items()))
        log.append(f"{name}: rows scaled: {rows}; Metal {sample[0]}: '{sample[1]}' -> '{sample[2]}'")

    (out / "kit.log").write_text("\n".join(log) + "\n")
    print("\n".join(log))


if __name__ == "__main__":
    main()
