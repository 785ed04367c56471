#!/usr/bin/env python3
"""Copy a patched netlist with one changed register back on its old cone, as a patch that did not copy that cone."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import eco_cones  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("start", help="netlist of the start database")
parser.add_argument("patched", help="netlist of the patch")
parser.add_argument("cones", help="the patch step's cone report")
parser.add_argument("target")
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()

library = eco_cones.read_lef(args.lef)
start = eco_cones.Netlist(args.start, library)
patched = eco_cones.Netlist(args.patched, library)
changed = [line.split()[1] for line in open(args.cones)
           if line.startswith("changed_register ") and line.split()[-1] == "D"]


def old_cone(name):
    """The gates of the register's old data cone, or None where a leaf is gone from the patch."""
    gates = []
    stack = [start.cells[name][1]["D"]]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = start.source(net)
        if source[0] == "const":
            continue
        if source[0] != "cell":
            if source[0] != "port":
                return None
            continue
        cell = source[1]
        if start.is_sequential(cell):
            if cell not in patched.cells or patched.cells[cell][1].get(source[2]) != net:
                return None
            continue
        gates.append(cell)
        stack.extend(n for n in start.input_pins(cell).values() if not isinstance(n, tuple))
    return gates


def escaped(name):
    return name if name.replace("_", "a").isalnum() and not name[0].isdigit() else f"\\{name} "


# The first changed register whose old cone has gates and reads only what the patch still
# holds, and whose new data input comes from a gate, so that no register goes unread.
def logic_driver(netlist, net):
    """The cell behind a net, through buffers."""
    for _ in range(64):
        source = netlist.source(net)
        if source[0] != "cell" or not eco_cones.BUFFER.search(netlist.master(source[1])):
            return source
        net = netlist.input_pins(source[1])["A"]
    return source


for name in changed:
    new_source = logic_driver(patched, patched.cells[name][1]["D"])
    if new_source[0] != "cell" or patched.is_sequential(new_source[1]):
        continue
    gates = old_cone(name)
    if not gates or all(eco_cones.BUFFER.search(start.master(gate)) for gate in gates):
        continue
    gates = list(dict.fromkeys(gates))
    internal = {}
    for gate in gates:
        for pin, net in start.cells[gate][1].items():
            if start.pins[start.master(gate)][pin] == "OUTPUT" and not isinstance(net, tuple):
                internal[net] = f"uncopied_n{len(internal)}"
    wires = [f"  wire {escaped(net)};" for net in internal.values()]
    lines = []
    for index, gate in enumerate(gates):
        master, connections = start.cells[gate]
        pins = []
        for pin, net in sorted(connections.items()):
            if isinstance(net, tuple):
                pins.append(f".{pin}(1'b{net[1]})")
            else:
                pins.append(f".{pin}({escaped(internal.get(net, net))})")
        lines.append(f"  {master} uncopied_{index} ({', '.join(pins)});")
    output = internal[start.cells[name][1]["D"]]

    text = open(args.patched).read()
    header = text.index(escaped(name) + " (") if escaped(name) + " (" in text else text.index(escaped(name) + "(")
    end = text.index(";", header)
    statement = text[header:end]
    data = statement.index(".D(")
    close = statement.index(")", data)
    statement = statement[:data] + f".D({output})" + statement[close + 1:]
    text = text[:header] + statement + text[end:]
    finish = text.rindex("endmodule")
    text = text[:finish] + "\n".join(lines) + "\n" + text[finish:]
    # The new wires are declared ahead of every instance, after the port list.
    body = text.index(");", text.index("module")) + 2
    text = text[:body] + "\n" + "\n".join(wires) + text[body:]
    open(args.target, "w").write(text)
    print(f"{name} takes its old cone of {len(gates)} gates again in {args.target}")
    sys.exit(0)
sys.exit(f"no changed register of {args.cones} has an old cone that the patch could hold")
