#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df\w*_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}

# Buffers and inverters, entered by pin A, and clock gates, entered by pin CLK
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")


# An escaped name, or a name with a bit select
def net_name(tokens):
    text = "".join(tokens)
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)

        self.inputs = set()
        self.instances = {}  # name: (cell, {pin: net}, {pin: tokens})
        self.drivers = {}    # net: (instance, pin) or ("assign", source net)
        self.assigns = {}    # target net: source tokens as written

        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word == "endmodule":
                position += 1
                continue
            end = tokens.index(";", position)
            if word == "input":
                self.inputs.update(self.declared_names(tokens[position + 1:end]))
            elif word == "assign":
                equals = tokens.index("=", position)
                target = net_name(tokens[position + 1:equals])
                source = tokens[equals + 1:end]
                self.assigns[target] = source
                self.drivers[target] = ("assign", net_name(source))
            elif word.startswith("sky130_"):
                self.read_instance(word, tokens[position + 1:end])
            position = end + 1

    # Bit names of one declaration, as scan_in[0] to scan_in[7] for a bus
    @staticmethod
    def declared_names(tokens):
        if tokens and tokens[0] == "[":
            close = tokens.index("]")
            first, last = int(tokens[1]), int(tokens[3])
            low, high = min(first, last), max(first, last)
            names = [name for name in tokens[close + 1:] if name != ","]
            return [f"{name}[{bit}]" for name in names for bit in range(low, high + 1)]
        return [net_name([name]) for name in tokens if name != ","]

    def read_instance(self, cell, tokens):
        name = net_name([tokens[0]])
        pins = {}
        position = 2
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                start = position + 3
                position = start
                while depth > 0 or tokens[position] != ")":
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    position += 1
                pins[pin] = tokens[start:position]
            position += 1
        connections = {}
        for pin, value in pins.items():
            if value and "{" not in value:
                connections[pin] = net_name(value)
        self.instances[name] = (cell, connections, pins)
        for pin in OUTPUT_PINS & connections.keys():
            self.drivers[connections[pin]] = (name, pin)

    # The driver behind assigns and the cells of passes, each entered by its own pin
    def driver_through(self, net, passes):
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return net, None
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, connections, _ = self.instances[driver[0]]
            pin = next((pin for pattern, pin in passes if pattern.match(cell)), None)
            if pin is None:
                return net, driver
            net = connections.get(pin)
        return net, None

    def clock_port(self, net):
        net, driver = self.driver_through(net, [(BUFFER, "A"), (CLOCK_GATE, "CLK")])
        return net if driver is None and net in self.inputs else None

    def flops_by_clock(self):
        counts = {}
        for name, (cell, connections, _) in self.instances.items():
            if FLOP.match(cell):
                port = self.clock_port(connections.get("CLK")) or f"unknown ({name})"
                counts[port] = counts.get(port, 0) + 1
        return counts


# COUNT
def count(arguments):
    netlist = Netlist(arguments.netlist)
    counts = netlist.flops_by_clock()
    unknown = [port for port in counts if port.startswith("unknown")]
    for port in sorted(counts):
        if not port.startswith("unknown"):
            print(f"{port} {counts[port]}")
    if unknown:
        print(f"{len(unknown)} flops on no clock port, first {unknown[0]}", file=sys.stderr)
        return 1
    return 0


# SHORTEN
# The last flop of a core_clk chain is taken out of it: scan_out reads the net that fed
# its scan data input, so the chain comes out one flop short. The chain is the first of
# 1 to 7 whose scan_out is written as an assign or driven by a port buffer, and that line
# or the buffer's input is what changes.
def shorten(arguments):
    netlist = Netlist(arguments.netlist)
    chain = None
    for candidate in range(1, 8):
        driver = netlist.drivers.get(f"scan_out[{candidate}]")
        if driver is None:
            continue
        if driver[0] == "assign" or BUFFER.match(netlist.instances[driver[0]][0]):
            chain = candidate
            break
    if chain is None:
        print(f"no scan_out of chains 1 to 7 is an assign or a buffer in {arguments.netlist}", file=sys.stderr)
        return 1
    port = f"scan_out[{chain}]"
    _, last = netlist.driver_through(port, [(BUFFER, "A")])
    if last is None or last[1] != "Q" or not FLOP.match(netlist.instances[last[0]][0]):
        print(f"{port} is not driven by a flop", file=sys.stderr)
        return 1
    _, _, pins = netlist.instances[last[0]]
    after = " ".join(pins["SCD"])

    with open(arguments.netlist) as handle:
        text = handle.read()
    driver = netlist.drivers[port]
    if driver[0] == "assign":
        before = r"\s*".join(re.escape(token) for token in netlist.assigns[port])
        line = re.compile(r"assign\s+" + re.escape(port) + r"\s*=\s*" + before + r"\s*;")
        text, replaced = line.subn(lambda match: f"assign {port} = {after} ;", text)
    else:
        name = driver[0]
        written = ("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else name
        line = re.compile(r"(" + re.escape(written) + r"\s*\(\s*\.A\()([^()]*(?:\([^()]*\))?[^()]*)(\))")
        # An escaped name ends at white space, so one must stand before the bracket.
        text, replaced = line.subn(lambda match: match.group(1) + after + " " + match.group(3), text)
    if replaced != 1:
        print(f"found {replaced} drivers of {port} to rewrite", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"chain {chain}: {last[0]} left out, {port} now reads {net_name(pins['SCD'])}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    count_parser = commands.add_parser("count")
    count_parser.add_argument("netlist")
    shorten_parser = commands.add_parser("shorten")
    shorten_parser.add_argument("netlist")
    shorten_parser.add_argument("output")
    arguments = parser.parse_args()
    return {"count": count, "shorten": shorten}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
