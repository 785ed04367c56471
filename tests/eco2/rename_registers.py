#!/usr/bin/env python3
"""Copy a synthesized netlist with the flops of one unit renamed, as a netlist whose registers are not the database's."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--prefix", required=True, help="start of the names of the flops to rename")
args = parser.parse_args()

# A flop instance is a kit flop cell, then its own name, plain or escaped.
FLOP = re.compile(r"^(\s*sky130_fd_sc_hd__(?:s?e?df)\w*\s+)(\\?)(\S+)(\s*\()", re.M)
renamed = 0


def rename(match):
    global renamed
    if not match.group(3).startswith(args.prefix):
        return match.group(0)
    renamed += 1
    return f"{match.group(1)}\\renamed.{match.group(3)} {match.group(4).lstrip()}"


text = open(args.source).read()
text = FLOP.sub(rename, text)
if renamed == 0:
    sys.exit(f"no flop of {args.source} starts with {args.prefix}")
open(args.target, "w").write(text)
print(f"{renamed} flops starting with {args.prefix} renamed into {args.target}")
