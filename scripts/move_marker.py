#!/usr/bin/env python3
"""Move the markers of a router report onto another placement of the same macro."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="router report whose markers lie on one macro")
parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout to move them to")
parser.add_argument("--from-origin", nargs=2, type=float, required=True, help="macro origin of the report, um")
parser.add_argument("--instance", required=True, help="the macro instance of the DEF")
args = parser.parse_args()

text = open(args.def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
match = re.search(r"-\s+\\?" + re.escape(args.instance) + r"\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", text)
if match is None:
    sys.exit(f"{args.instance} is not placed unturned (N) in {args.def_path}")
dx = int(match.group(1)) / units - args.from_origin[0]
dy = int(match.group(2)) / units - args.from_origin[1]


def moved(found):
    x1, y1, x2, y2 = (float(value) for value in found.groups())
    return f"bbox = ({x1 + dx:.4f}, {y1 + dy:.4f}) - ({x2 + dx:.4f}, {y2 + dy:.4f})"


report = open(args.report).read()
report = re.sub(r"inst:\S+", f"inst:{args.instance}", report)
report = re.sub(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\)", moved, report)
sys.stdout.write(report)
