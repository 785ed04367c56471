#!/usr/bin/env python3
"""Measure, in the SRAMs' own layout, how far each router marker at a macro lies from metal."""
import argparse
import math
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the macros placed")
parser.add_argument("--report", required=True, help="the router's violation report")
parser.add_argument("--gds", action="append", required=True, help="MASTER=PATH of each SRAM layout")
parser.add_argument("--lef", action="append", required=True, help="MASTER=PATH of each SRAM abstract")
parser.add_argument("--spacing", type=float, default=0.3, help="least met3 spacing, um")
args = parser.parse_args()

MET3 = (70, 20)
LAYERS = {"met3": MET3}

# MACRO PLACEMENT
text = open(args.def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placements = {}
for name, master, x, y, orientation in re.findall(
        r"-\s+(\S+)\s+(sky130_sram_\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    placements[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orientation)
if not placements:
    sys.exit("FAIL no SRAM placement found in the DEF")

# ABSTRACTS
sizes = {}
rings = {}
for entry in args.lef:
    master, path = entry.split("=", 1)
    lef = open(path).read()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups())
    sizes[master] = (width, height)
    for net in ("vccd1", "vssd1"):
        block = re.search(rf"PIN {net}\b(.*?)END {net}", lef, re.S).group(1)
        boxes = []
        for layer_block in re.split(r"LAYER\s+", block)[1:]:
            layer = layer_block.split()[0]
            if layer != "met3":
                continue
            for rect in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", layer_block):
                boxes.append(tuple(map(float, rect)))
        rings[master, net] = boxes

# SRAM METAL
metal = {}
for entry in args.gds:
    master, path = entry.split("=", 1)
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(master)
    if cell is None:
        sys.exit(f"FAIL {path} holds no cell {master}")
    index = layout.find_layer(*MET3)
    if index is None:
        sys.exit(f"FAIL {path} has no met3 drawing layer")
    region = db.Region(cell.begin_shapes_rec(index))
    region.merge()
    metal[master] = (region, layout.dbu)


def to_local(box, placement):
    """A box of the die in the macro's own coordinates."""
    master, origin_x, origin_y, orientation = placement
    width, height = sizes[master]
    x1, y1, x2, y2 = box[0] - origin_x, box[1] - origin_y, box[2] - origin_x, box[3] - origin_y
    if orientation == "N":
        return x1, y1, x2, y2
    if orientation == "FS":
        return x1, height - y2, x2, height - y1
    if orientation == "FN":
        return width - x2, y1, width - x1, y2
    if orientation == "S":
        return width - x2, height - y2, width - x1, height - y1
    sys.exit(f"FAIL orientation {orientation} is not handled")


def box_distance(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


# MARKERS
report = open(args.report).read()
markers = re.findall(
    r"violation type:\s*(\S+)\s*\n\s*srcs:\s*net:(\S+)\s+inst:(\S+)\s*\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)",
    report)
blocks = report.count("violation type:")
if blocks != len(markers):
    sys.exit(f"FAIL {blocks - len(markers)} of {blocks} markers could not be read")

failed = 0
checked = 0
print(f"{'instance':28} {'net':6} {'marker (macro coordinates, um)':38} {'distance um':>11}")
for kind, net, instance, x1, y1, x2, y2, layer in markers:
    instance = instance.replace("\\", "")
    if instance not in placements:
        print(f"FAIL {kind} on {layer} at ({x1}, {y1}) names {instance}, which is no SRAM")
        failed += 1
        continue
    if layer not in LAYERS:
        print(f"FAIL {kind} on {layer} at {instance}: no rule for that layer")
        failed += 1
        continue
    master = placements[instance][0]
    local = to_local(tuple(map(float, (x1, y1, x2, y2))), placements[instance])
    region, dbu = metal[master]

    # The ring of the marker's own net may touch it; every other shape must keep its spacing.
    own = db.Region()
    for ring in rings[master, net]:
        own.insert(db.Box(*(round(value / dbu) for value in ring)))
    other = region - region.interacting(own)
    reach = 5.0
    window = db.Box(*(round(value / dbu) for value in (local[0] - reach, local[1] - reach, local[2] + reach, local[3] + reach)))
    distance = reach
    for polygon in (other & db.Region(window)).each():
        for edge in polygon.each_edge():
            segment = (min(edge.p1.x, edge.p2.x) * dbu, min(edge.p1.y, edge.p2.y) * dbu,
                       max(edge.p1.x, edge.p2.x) * dbu, max(edge.p1.y, edge.p2.y) * dbu)
            distance = min(distance, box_distance(local, segment))
    checked += 1
    shown = f"({local[0]:.2f}, {local[1]:.2f}) - ({local[2]:.2f}, {local[3]:.2f})"
    verdict = "" if distance >= args.spacing else "  FAIL"
    print(f"{instance:28} {net:6} {shown:38} {distance:>11.3f}{verdict}")
    if distance < args.spacing:
        failed += 1

if checked == 0:
    sys.exit("FAIL no marker was measured")
print(f"markers {checked}, nearest other metal at least {args.spacing} um away in {checked - failed}")
if failed:
    print("FAIL")
    sys.exit(1)
print("PASS")
