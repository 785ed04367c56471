#!/usr/bin/env python3
"""Refuse a netlist where an asynchronously asserted reset or flush reaches synchronous logic."""
import argparse
import re
import sys
from collections import defaultdict, deque

parser = argparse.ArgumentParser()
parser.add_argument("--allow", action="append", default=[],
                    help="flop whose D input may take such a signal (instance name, * as wildcard)")
parser.add_argument("netlist")
args = parser.parse_args()

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
CLEAR_PINS = {"RESET_B", "SET_B"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
KIT = "sky130_fd_sc_hd__"

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(\..*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
INPUT = re.compile(r"\binput\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\\\S+|\w+)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;", re.M)


def net_names(text):
    text = text.strip().strip("{}")
    return [part.strip() for part in text.split(",") if part.strip() and "'" not in part]


def is_flop(cell):
    return cell.startswith(KIT) and re.match(r"(s?e?df|dfb|sdf)", cell[len(KIT):]) is not None


def is_latch_gate(cell):
    return cell.startswith(KIT) and re.match(r"(s?dlclkp|dl[xr])", cell[len(KIT):]) is not None


def allowed(name):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in args.allow)


try:
    text = open(args.netlist).read()
except OSError as error:
    sys.exit(f"FAIL cannot read {args.netlist}: {error}")

# NETLIST
ports = set()
for match in INPUT.finditer(text):
    ports.add(match.group(1))

cells = {}
loads = defaultdict(list)
driver = {}
for cell, name, body in INSTANCE.findall(text):
    name = name.lstrip("\\")
    pins = {pin: net_names(net) for pin, net in PIN.findall(body)}
    cells[name] = (cell, pins)
    for pin, nets in pins.items():
        for net in nets:
            if pin in OUTPUT_PINS or not cell.startswith(KIT) and pin.startswith("dout"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
for target, source in ASSIGN.findall(text):
    loads[source].append(("assign", target))

if not any(cell.startswith(KIT) for cell, _ in cells.values()):
    sys.exit(f"FAIL {args.netlist}: no cell of the kit found")

# SOURCES
# A flop whose clear comes from an input port, through buffers and inverters at most, asserts
# without an edge of its own clock.
def from_port(net, depth=0):
    if net in ports:
        return True
    if net not in driver or depth > 8:
        return False
    name, _ = driver[net]
    cell, pins = cells[name]
    inputs = [n for pin, nets in pins.items() if pin not in OUTPUT_PINS for n in nets]
    if re.match(r"(buf|inv|clkbuf|clkinv)", cell[len(KIT):]) and len(inputs) == 1:
        return from_port(inputs[0], depth + 1)
    return False


sources = []
for name, (cell, pins) in cells.items():
    if is_flop(cell) and any(from_port(net) for pin in CLEAR_PINS for net in pins.get(pin, [])):
        for net in pins.get("Q", []) + pins.get("Q_N", []):
            sources.append((name, net))
if not sources:
    sys.exit(f"FAIL {args.netlist}: no flop cleared from an input port")

# TRACE
# Forward through combinational cells to the pins of flops, latches and macros. A clear pin
# ends the path. A D input is refused unless it is the next stage of the same chain, reached
# through buffers alone, or an allowed stage.
faults = []
gates = set()
for source, net in sources:
    chain = source.rsplit(".", 1)[0]
    seen = {net}
    queue = deque([(net, True)])
    while queue:
        current, plain = queue.popleft()
        for name, pin in loads[current]:
            if name == "assign":
                if pin not in seen:
                    seen.add(pin)
                    queue.append((pin, plain))
                continue
            cell, pins = cells[name]
            if pin in CLEAR_PINS:
                continue
            if is_flop(cell):
                if pin in CLOCK_PINS:
                    faults.append((source, name, pin))
                elif plain and name.rsplit(".", 1)[0] == chain:
                    continue
                elif not allowed(name):
                    faults.append((source, name, pin))
                continue
            if is_latch_gate(cell) or not cell.startswith(KIT):
                gates.add(name)
                continue
            buffer = re.match(r"(buf|clkbuf)", cell[len(KIT):]) is not None
            for output in OUTPUT_PINS & pins.keys():
                for next_net in pins[output]:
                    if next_net not in seen:
                        seen.add(next_net)
                        queue.append((next_net, plain and buffer))

if faults:
    print(f"FAIL {args.netlist}: {len(faults)} flop inputs take an asynchronously asserted signal through logic")
    for source, name, pin in faults[:20]:
        print(f"FAIL   {source} reaches {name} pin {pin}")
    sys.exit(1)
print(f"PASS {args.netlist}: {len(sources)} flop outputs cleared from an input port reach clear pins, "
      f"their own chain or an allowed stage; {len(gates)} clock gates or macros take them as an enable")
