#!/usr/bin/env python3
"""Copy a netlist with one SRAM capture register clocked straight from the clock port."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The first capture register of working bank 0 leaves its tree leaf, so its clock
# arrives a whole insertion delay before the macro's.
pattern = re.compile(r"(\\u_work_ram0\.port1_read_data\[0\]\S*\s+\(.*?\.CLK\()([^)]+)(\))", re.S)
changed, count = pattern.subn(r"\1core_clk\3", text, count=1)
if count != 1:
    sys.exit("late_capture: no capture register of u_work_ram0 found")
open(target, "w").write(changed)
