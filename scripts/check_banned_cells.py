#!/usr/bin/env python3
"""Refuse a netlist that holds a cell which the kit update bans."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--banned", required=True, help="banned_cells.tsv of the kit derivation")
parser.add_argument("netlists", nargs="+")
args = parser.parse_args()

try:
    rows = [line.rstrip("\n").split("\t") for line in open(args.banned)]
except OSError as error:
    sys.exit(f"FAIL cannot read the banned cells: {error}")
if not rows or rows[0][0] != "cell":
    sys.exit(f"FAIL {args.banned} has no header line")
banned = {row[0] for row in rows[1:] if row and row[0]}
if not banned:
    sys.exit(f"FAIL {args.banned} lists no banned cell")

# An instance is a cell name of the kit at the start of a statement, then its own name
# (plain or escaped) and its pin list.
INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|[^\s(]+)\s*\(", re.M)

failed = 0
for path in args.netlists:
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL {path}: {error}")
        failed += 1
        continue
    instances = INSTANCE.findall(text)
    if not instances:
        print(f"FAIL {path}: no cell of the kit found")
        failed += 1
        continue
    found = [(cell, name) for cell, name in instances if cell in banned]
    # A banned name anywhere else in the text is a statement that the pattern missed.
    mentioned = {cell for cell in banned if re.search(rf"\b{cell}\b", text)}
    missed = mentioned - {cell for cell, _ in found}
    if missed:
        print(f"FAIL {path}: banned cells named outside an instance that was read: {', '.join(sorted(missed))}")
        failed += 1
    elif found:
        listed = ", ".join(f"{name} ({cell})" for cell, name in found[:10])
        print(f"FAIL {path}: {len(found)} banned cells among {len(instances)}: {listed}")
        failed += 1
    else:
        print(f"PASS {path}: {len(instances)} cells, none of the {len(banned)} banned")
sys.exit(1 if failed else 0)
