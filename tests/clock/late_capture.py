#!/usr/bin/env python3
"""Copy a netlist with one SRAM capture register clocked straight from the clock port."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

INSTANCE = re.compile(r"\n\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", re.S)
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df\w*_\d+$")

instances = []
for match in INSTANCE.finditer(text):
    pins = {pin: value.strip() for pin, value in PIN.findall(match.group(3))}
    instances.append((match.group(1), match.group(2).strip(), pins, match))

# The first read data net of working bank 0's second port, at the top or inside u_core.
macro = next((pins for cell, name, pins, _ in instances
              if name in ("\\u_work_ram0.u_macro", "\\u_core.u_work_ram0.u_macro")), None)
if macro is None or "dout1" not in macro:
    sys.exit("late_capture: u_work_ram0.u_macro or its dout1 pins not found")
read_net = macro["dout1"].strip("{} \n").split(",")[0].strip()

# Its capture register reads it straight or behind up to four cells.
readers = {}
for entry in instances:
    for pin, net in entry[2].items():
        if pin not in ("X", "Y", "Q", "Q_N"):
            readers.setdefault(net, []).append((pin, entry))
capture = None
front = [read_net]
for depth in range(5):
    following = []
    for net in front:
        for pin, entry in readers.get(net, []):
            if FLOP.match(entry[0]) and pin == "D":
                capture = entry
                break
            if not FLOP.match(entry[0]):
                following += [entry[2][out] for out in ("X", "Y") if out in entry[2]]
        if capture:
            break
    if capture:
        break
    front = following
if capture is None:
    sys.exit(f"late_capture: no capture register of u_work_ram0 found behind {read_net}")

# The register leaves its tree leaf, so its clock arrives a whole insertion delay before
# the macro's.
cell, name, pins, match = capture
body = re.sub(r"\.CLK\([^)]*\)", ".CLK(core_clk)", match.group(3), count=1)
changed = text[:match.start(3)] + body + text[match.end(3):]
open(target, "w").write(changed)
print(f"late_capture: {name} reads {read_net} and is now clocked from core_clk")
