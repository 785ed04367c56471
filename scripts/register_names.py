#!/usr/bin/env python3
"""List every register bit of the RTL under the name that Yosys gives it after flattening."""
import argparse
import json
import os
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--lib", action="append", default=[], help="Liberty of cells and macros that the RTL instantiates")
parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
parser.add_argument("--define", action="append", default=[], help="NAME or NAME=VALUE for the preprocessor")
parser.add_argument("--output", required=True)
parser.add_argument("files", nargs="+")
args = parser.parse_args()

# READ AND FLATTEN
# A register keeps no name of its own after flattening: its bits are known by the nets that
# it drives, and the first of these in name order is the one that a comparison by name reads.
with tempfile.TemporaryDirectory() as folder:
    json_path = os.path.join(folder, "rtl.json")
    commands = [f"read_liberty -lib {lib}" for lib in args.lib]
    parameters = " ".join(f"-G {parameter}" for parameter in args.parameter)
    parameters += "".join(f" -D {define}" for define in args.define)
    commands += [
        f"read_slang --top {args.top} --keep-hierarchy --ignore-assertions {parameters} {' '.join(args.files)}",
        f"hierarchy -top {args.top}",
        "proc -norom",
        "flatten -noscopeinfo",
        "opt_expr -keepdc",
        "opt_clean",
        "memory_collect",
        "memory_map",
        "opt_clean",
        f"write_json {json_path}",
    ]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(json_path):
        sys.exit(f"yosys failed:\n{result.stdout}{result.stderr}")
    design = json.load(open(json_path))

module = design["modules"][args.top]

# NAMES OF EACH NET BIT
names = {}
for name, net in sorted(module["netnames"].items()):
    if name.startswith("$") or net.get("hide_name"):
        continue
    width = len(net["bits"])
    offset = net.get("offset", 0)
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, str):
            continue
        label = name if width == 1 else f"{name}[{offset + index}]"
        names.setdefault(bit, label)

# REGISTER BITS
registers = []
for cell in module["cells"].values():
    if "dff" not in cell["type"] and "dlatch" not in cell["type"]:
        continue
    for bit in cell["connections"]["Q"]:
        if isinstance(bit, str):
            continue
        if bit not in names:
            sys.exit(f"register bit {bit} of {cell['type']} has no public name")
        registers.append(names[bit])

if not registers:
    sys.exit("no register found in the RTL")

with open(args.output, "w") as listing:
    listing.write(f"# register bits of {args.top}, written by scripts/register_names.py from the RTL\n")
    for name in sorted(set(registers)):
        listing.write(name + "\n")
print(f"registers {len(set(registers))} written to {args.output}")
