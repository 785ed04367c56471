#!/usr/bin/env python3
"""Find the registers whose fan-in cones differ between two synthesized netlists and write the edits that copy them into a routed database."""
import argparse
import collections
import fnmatch
import hashlib
import os
import re
import subprocess
import sys

# CELL CLASSES
# Flip-flops, latches and clock gates end a cone, as do macros. Buffers and delay cells
# are looked through when cones are compared, so a net buffered differently compares equal.
SEQUENTIAL = re.compile(r"__(s?e?df|s?dl(?!y))")
FLOP = re.compile(r"__(s?e?df)")
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
TIE = re.compile(r"__conb_\d+$")
CONTROL_PINS = ("CLK", "RESET_B", "SET_B")
CLOCK_PINS = ("CLK", "GATE_N", "clk0", "clk1")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class NetlistError(Exception):
    pass


# LIBRARY
def read_lef(paths):
    """Pin directions of every macro, and which macros are blocks."""
    pins = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins.setdefault(macro, {})
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = "INPUT"
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins, blocks


def read_functions(path, masters):
    """Truth tables of the outputs of the combinational cells named, from the Liberty file."""
    with open(path) as liberty:
        text = liberty.read()
    tables = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text)]
    starts.append((len(text), None))
    for (start, cell), (end, _) in zip(starts, starts[1:]):
        if cell not in masters:
            continue
        body = text[start:end]
        pins = [(m.start(), m.group(1)) for m in re.finditer(r'\bpin\s*\(\s*"?([\w]+)"?\s*\)', body)]
        pins.append((len(body), None))
        for (pin_start, pin), (pin_end, _) in zip(pins, pins[1:]):
            found = re.search(r'\bfunction\s*:\s*"([^"]+)"', body[pin_start:pin_end])
            if found:
                tables.setdefault(cell, {})[pin] = truth_table(found.group(1))
    return tables


def truth_table(function):
    """Input names and the rows on which the output is 1."""
    inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
    expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
    for name in inputs:
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    code = compile(expression, function, "eval")
    rows = []
    for row in range(1 << len(inputs)):
        values = {name: (row >> (len(inputs) - 1 - i)) & 1 for i, name in enumerate(inputs)}
        if eval(code, {}, {"v": values}) & 1:
            rows.append("".join(str(values[name]) for name in inputs))
    return inputs, rows


# NETLIST
class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.pins, self.blocks = library
        self.ports = {}                 # bit -> INPUT or OUTPUT
        self.port_order = []
        self.cells = {}                 # name -> (master, {pin: net})
        self.driver = {}                # net -> ("cell", name, pin) | ("port", bit) | ("const", v)
        self.loads = collections.defaultdict(list)
        self.widths = {}
        self._read()

    def _tokens(self):
        with open(self.path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, other = match.groups()
            if escaped is not None:
                yield ("name", escaped)
            elif word is not None:
                yield ("word", word)
            elif constant is not None:
                yield ("const", constant)
            elif number is not None:
                yield ("number", number)
            else:
                yield ("punct", other)

    def _read(self):
        statements = []
        statement = []
        for token in self._tokens():
            if token == ("punct", ";"):
                statements.append(statement)
                statement = []
            elif token == ("word", "endmodule"):
                statements.append(statement)
                statement = []
            else:
                statement.append(token)
        modules = [s for s in statements if s and s[0] == ("word", "module")]
        if len(modules) != 1:
            raise NetlistError(f"{self.path}: {len(modules)} modules, a flat netlist has one")
        self.top = modules[0][1][1]
        aliases = []
        for statement in statements:
            if not statement or statement[0][0] != "word":
                continue
            keyword = statement[0][1]
            if keyword in ("module", "endmodule"):
                continue
            if keyword in ("input", "output", "wire", "inout"):
                self._declare(keyword, statement[1:])
            elif keyword == "assign":
                aliases.append(statement[1:])
            else:
                self._instance(statement)
        for statement in aliases:
            self._assign(statement)

    def _declare(self, keyword, tokens):
        low = high = None
        if tokens and tokens[0] == ("punct", "["):
            high, low = int(tokens[1][1]), int(tokens[3][1])
            tokens = tokens[5:]
        for kind, value in tokens:
            if kind not in ("name", "word"):
                continue
            bits = [value] if low is None else [f"{value}[{i}]" for i in range(min(low, high), max(low, high) + 1)]
            if low is not None:
                self.widths[value] = (low, high)
            if keyword == "inout":
                raise NetlistError(f"{self.path}: inout port {value}")
            if keyword in ("input", "output"):
                for bit in bits:
                    self.ports[bit] = keyword.upper()
                    self.port_order.append(bit)
                    if keyword == "input":
                        self.driver[bit] = ("port", bit)
                    else:
                        self.loads[bit].append(("port", bit))

    def _bits(self, tokens, where):
        """The bits of a connection, most significant first: names, bit and part selects,
        constants and concatenations of them."""
        if not tokens:
            return []
        if tokens[0] == ("punct", "{") and tokens[-1] == ("punct", "}"):
            bits = []
            part = []
            depth = 0
            for token in tokens[1:-1]:
                if token == ("punct", "{"):
                    depth += 1
                elif token == ("punct", "}"):
                    depth -= 1
                if token == ("punct", ",") and depth == 0:
                    bits += self._bits(part, where)
                    part = []
                else:
                    part.append(token)
            return bits + self._bits(part, where)
        kind, value = tokens[0]
        if kind == "const" and len(tokens) == 1:
            width, digits = value.split("'")
            base, digits = digits[0].lower(), digits[1:].replace("_", "")
            if base != "b" or re.search(r"[^01]", digits):
                raise NetlistError(f"{self.path}: {where}: constant {value} is not of 0 and 1 bits")
            digits = digits.rjust(int(width), "0")[-int(width):]
            return [("const", bit) for bit in digits]
        if kind not in ("name", "word"):
            raise NetlistError(f"{self.path}: {where}: cannot read the connection {tokens}")
        if len(tokens) == 1:
            if value in self.widths:
                low, high = self.widths[value]
                order = range(high, low - 1, -1) if high >= low else range(high, low + 1)
                return [f"{value}[{i}]" for i in order]
            return [value]
        if len(tokens) == 4 and tokens[1] == ("punct", "[") and tokens[3] == ("punct", "]"):
            return [f"{value}[{tokens[2][1]}]"]
        if len(tokens) == 6 and tokens[1] == ("punct", "[") and tokens[3] == ("punct", ":"):
            high, low = int(tokens[2][1]), int(tokens[4][1])
            order = range(high, low - 1, -1) if high >= low else range(high, low + 1)
            return [f"{value}[{i}]" for i in order]
        raise NetlistError(f"{self.path}: {where}: cannot read the connection {tokens}")

    def _instance(self, tokens):
        master = tokens[0][1]
        if len(tokens) < 3 or tokens[1][0] not in ("name", "word") or tokens[2] != ("punct", "("):
            raise NetlistError(f"{self.path}: cannot read the statement that starts with {master}")
        name = tokens[1][1]
        if master not in self.pins:
            raise NetlistError(f"{self.path}: {name} is a {master}, which no LEF holds")
        directions = self.pins[master]
        connections = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ("punct", "."):
                pin = tokens[position + 1][1]
                depth = 0
                start = position + 3
                end = start
                while end < len(tokens):
                    if tokens[end] == ("punct", "("):
                        depth += 1
                    elif tokens[end] == ("punct", ")"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                bits = self._bits(tokens[start:end], f"{name}/{pin}")
                position = end + 1
                if not bits:
                    continue
                if pin in directions:
                    if len(bits) != 1:
                        raise NetlistError(f"{self.path}: {name}/{pin} takes {len(bits)} bits")
                    pin_bits = [pin]
                else:
                    # A bus pin of a macro, as the LEF names its bits.
                    indices = sorted((int(p[len(pin) + 1:-1]) for p in directions
                                      if p.startswith(pin + "[") and p.endswith("]")), reverse=True)
                    if len(indices) != len(bits):
                        raise NetlistError(f"{self.path}: {name} has no pin {pin} of {len(bits)} bits on {master}")
                    pin_bits = [f"{pin}[{i}]" for i in indices]
                for pin_bit, net in zip(pin_bits, bits):
                    connections[pin_bit] = net
                    if isinstance(net, tuple):
                        continue
                    if directions[pin_bit] == "OUTPUT":
                        if net in self.driver:
                            raise NetlistError(f"{self.path}: net {net} has two drivers")
                        self.driver[net] = ("cell", name, pin_bit)
                    else:
                        self.loads[net].append(("cell", name, pin_bit))
            else:
                position += 1
        if name in self.cells:
            raise NetlistError(f"{self.path}: two cells named {name}")
        self.cells[name] = (master, connections)

    def _assign(self, tokens):
        split = tokens.index(("punct", "="))
        targets = self._bits(tokens[:split], "assign")
        sources = self._bits(tokens[split + 1:], "assign")
        if len(targets) != len(sources):
            raise NetlistError(f"{self.path}: assign of {len(sources)} bits to {len(targets)}")
        for target, source in zip(targets, sources):
            self._alias(target, source)

    def _alias(self, target, source):
        if isinstance(target, tuple):
            raise NetlistError(f"{self.path}: assign to a constant")
        if target in self.driver:
            raise NetlistError(f"{self.path}: net {target} has two drivers")
        if isinstance(source, tuple):
            self.driver[target] = source
        elif source in self.driver:
            self.driver[target] = ("alias", source)
            self.loads[source].append(("alias", target))
        else:
            raise NetlistError(f"{self.path}: assign from the undriven net {source}")

    # Cell kinds
    def master(self, name):
        return self.cells[name][0]

    def is_sequential(self, name):
        master = self.master(name)
        return bool(SEQUENTIAL.search(master)) or master in self.blocks

    def is_flop(self, name):
        return bool(FLOP.search(self.master(name)))

    def flops(self):
        return {name for name in self.cells if self.is_flop(name)}

    def macros(self):
        return {name for name, (master, _) in self.cells.items() if master in self.blocks}

    def input_pins(self, name):
        master, connections = self.cells[name]
        directions = self.pins[master]
        return {pin: net for pin, net in connections.items() if directions[pin] != "OUTPUT"}

    # Leaves of a cone
    def source(self, net):
        """What a net starts from: a cell output, a port, a constant or nothing."""
        seen = 0
        while True:
            if isinstance(net, tuple):
                return net
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net)
            if driver[0] != "alias":
                if driver[0] == "cell" and TIE.search(self.master(driver[1])):
                    return ("const", "1" if driver[2] == "HI" else "0")
                return driver
            net = driver[1]
            seen += 1
            if seen > 64:
                raise NetlistError(f"{self.path}: assigns around {net} form a loop")


def register_key(name):
    """A register's name without the cell kind that synthesis appends ($_DFF_PP0_ and the like)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def family(master):
    """The cell kind without its drive strength, for comparing cones across sizing."""
    kind = re.sub(r"_\d+$", "", master.split("__")[-1])
    return {"clkinv": "inv", "clkinvlp": "inv"}.get(kind, kind)


# CANONICAL CONES
class Cones:
    """A digest of the fan-in cone of every net, down to register and macro outputs, ports and constants."""

    def __init__(self, netlist, names):
        self.netlist = netlist
        self.names = names          # cell name -> identity shared between netlists
        self.memo = {}

    def digest(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if self._key(current) in self.memo:
                stack.pop()
                continue
            pending, value = self._expand(current)
            if pending:
                for item in pending:
                    if self._key(item) == self._key(current) or len(stack) > 200000:
                        raise NetlistError(f"{self.netlist.path}: a combinational loop through {current}")
                stack.extend(pending)
                continue
            self.memo[self._key(current)] = value
            stack.pop()
        return self.memo[self._key(net)]

    @staticmethod
    def _key(net):
        return net if not isinstance(net, tuple) else "\0".join(net)

    def _expand(self, net):
        netlist = self.netlist
        source = netlist.source(net)
        if source[0] == "port":
            return [], self._hash(("port", source[1]))
        if source[0] == "const":
            return [], self._hash(("const", source[1]))
        if source[0] == "undriven":
            return [], self._hash(("undriven",))
        _, name, pin = source
        master = netlist.master(name)
        if netlist.is_sequential(name):
            return [], self._hash(("register", self.names[name], pin))
        inputs = netlist.input_pins(name)
        if BUFFER.search(master):
            only = next(iter(inputs.values()))
            if self._key(only) not in self.memo:
                return [only], None
            return [], self.memo[self._key(only)]
        pending = [n for n in inputs.values() if self._key(n) not in self.memo]
        if pending:
            return pending, None
        parts = [family(master), pin] + [f"{p}={self.memo[self._key(inputs[p])]}" for p in sorted(inputs)]
        return [], self._hash(tuple(parts))

    @staticmethod
    def _hash(parts):
        return hashlib.blake2b("\x1f".join(parts).encode(), digest_size=16).hexdigest()

    def endpoint(self, name):
        netlist = self.netlist
        return {pin: self.digest(net) for pin, net in netlist.input_pins(name).items()}


# FUNCTIONAL COMPARISON
# Cones that differ in structure are compared by function: both sides go into one logic
# network over shared leaves, the network is reduced by simulation and SAT, and an endpoint
# is unchanged only where both of its outputs end on one node. A pair left unproven counts
# as changed, which costs cells but never function.
class FunctionalCheck:
    def __init__(self, tables):
        self.tables = tables
        self.lines = []
        self.inputs = {}
        self.outputs = []
        self.emitted = set()

    def leaf(self, name):
        if name not in self.inputs:
            self.inputs[name] = f"i{len(self.inputs)}"
        return self.inputs[name]

    def node(self, side, netlist, names, net):
        """The network's name for a net of one side, its fan-in written first."""
        stack = [net]
        while stack:
            current = stack[-1]
            key = f"{side}:{Cones._key(current)}"
            if key in self.emitted:
                stack.pop()
                continue
            source = netlist.source(current)
            node = self._name(side, current)
            if source[0] == "port":
                self._buffer(self.leaf(f"port {source[1]}"), node)
            elif source[0] == "const":
                self.lines.append(f".names {node}" + ("\n1" if source[1] == "1" else ""))
            elif source[0] == "undriven":
                self._buffer(self.leaf(f"undriven {side} {source[1]}"), node)
            else:
                _, name, pin = source
                master = netlist.master(name)
                if netlist.is_sequential(name):
                    if pin == "Q_N":
                        self.lines.append(f".names {self.leaf(f'register {names[name]} Q')} {node}\n0 1")
                    else:
                        self._buffer(self.leaf(f"register {names[name]} {pin}"), node)
                else:
                    if master not in self.tables or pin not in self.tables[master]:
                        raise NetlistError(f"{netlist.path}: no function of {master}/{pin} in the Liberty file")
                    inputs, rows = self.tables[master][pin]
                    connections = netlist.cells[name][1]
                    missing = [p for p in inputs if p not in connections]
                    if missing:
                        raise NetlistError(f"{netlist.path}: {name} leaves {', '.join(missing)} open")
                    pending = [connections[p] for p in inputs
                               if f"{side}:{Cones._key(connections[p])}" not in self.emitted]
                    if pending:
                        stack.extend(pending)
                        continue
                    fanin = " ".join(self._name(side, connections[p]) for p in inputs)
                    self.lines.append(f".names {fanin} {node}" + "".join(f"\n{row} 1" for row in rows))
            self.emitted.add(key)
            stack.pop()
        return self._name(side, net)

    def _name(self, side, net):
        return f"{side}_" + hashlib.blake2b(Cones._key(net).encode(), digest_size=10).hexdigest()

    def _buffer(self, source, node):
        self.lines.append(f".names {source} {node}\n1 1")

    def pair(self, before, after):
        index = len(self.outputs) // 2
        self.outputs.append((f"b{index}", before))
        self.outputs.append((f"n{index}", after))
        return index

    def run(self, folder, conflicts):
        blif = f"{folder}/cones.blif"
        aiger = f"{folder}/cones_reduced.aig"
        with open(blif, "w") as output:
            output.write(".model cones\n.inputs " + " ".join(self.inputs.values()) + "\n")
            output.write(".outputs " + " ".join(name for name, _ in self.outputs) + "\n")
            for line in self.lines:
                output.write(line + "\n")
            for name, node in self.outputs:
                output.write(f".names {node} {name}\n1 1\n")
            output.write(".end\n")
        script = f"read_blif {blif}; strash; fraig -C {conflicts}; write_aiger {aiger}"
        result = subprocess.run(["yosys-abc", "-q", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(aiger):
            raise NetlistError(f"logic reduction failed: {result.stdout[-400:]} {result.stderr[-400:]}")
        with open(aiger, "rb") as reduced:
            header = reduced.readline().split()
            if header[0] != b"aig":
                raise NetlistError(f"{aiger}: not a binary AIGER file")
            inputs, latches, outputs = int(header[2]), int(header[3]), int(header[4])
            if outputs != len(self.outputs) or latches != 0:
                raise NetlistError(f"{aiger}: {outputs} outputs, {len(self.outputs)} written")
            literals = [int(reduced.readline().split()[0]) for _ in range(outputs)]
        return {index: literals[2 * index] == literals[2 * index + 1] for index in range(len(self.outputs) // 2)}


# EDIT LIST
def tcl_word(text):
    if re.fullmatch(r"[\w.:/$-]+", text):
        return text
    return "{" + text + "}"


class Edits:
    def __init__(self, new, database, names, prefix, reuse=None):
        self.new = new
        self.database = database
        self.names = names          # new netlist cell -> database cell
        self.prefix = prefix
        self.reuse = reuse or {}    # new netlist net -> (database cell, pin) whose net it takes
        self.reused = set()
        self.lines = []
        self.gates = {}             # new netlist gate -> edit name
        self.nets = {}              # new netlist net -> edit net
        self.inverters = {}
        self.gate_masters = collections.Counter()
        self.leaves = collections.Counter()

    def emit(self, *words):
        self.lines.append(" ".join(tcl_word(str(word)) if not isinstance(word, list) else
                                   "{" + " ".join(tcl_word(str(w)) for w in word) + "}" for word in words))

    def reference(self, net):
        """The edit's name for what drives a net of the new netlist, copying its cone as needed."""
        new = self.new
        if net in self.reuse:
            cell, pin = self.reuse[net]
            if (cell, pin) not in self.reused:
                self.reused.add((cell, pin))
                self.emit("reuse", cell, pin)
            self.leaves["reused database net"] += 1
            return ["pin", cell, pin]
        source = new.source(net)
        if source[0] == "port":
            self.leaves["port"] += 1
            return ["port", source[1]]
        if source[0] == "const":
            self.leaves["constant"] += 1
            return ["const", source[1]]
        if source[0] == "undriven":
            raise NetlistError(f"{new.path}: a cone reads the undriven net {source[1]}")
        _, name, pin = source
        if new.is_sequential(name):
            target = self.names[name]
            self.leaves["macro output" if new.master(name) in new.blocks else "register output"] += 1
            if target in self.database.cells and pin not in self.database.cells[target][1] and \
                    pin in ("Q", "Q_N") and new.is_flop(name):
                return self.inverted(target, pin)
            kind = "macro" if new.master(name) in new.blocks else "reg"
            return [kind, target, pin]
        return ["net", self.copy_cone(source)]

    def inverted(self, register, pin):
        """Q_N of a database flop that has only Q (or the reverse), from an inverter of its own."""
        other = "Q" if pin == "Q_N" else "Q_N"
        if register not in self.inverters:
            name = f"{self.prefix}inv_{len(self.inverters)}"
            net = f"{self.prefix}net_{name}"
            self.emit("net", net)
            self.emit("gate", name, "sky130_fd_sc_hd__inv_2", ["A", "reg", register, other, "Y", "net", net])
            self.gate_masters["sky130_fd_sc_hd__inv_2"] += 1
            self.inverters[register] = net
        return ["net", self.inverters[register]]

    def copy_cone(self, source):
        """Copy the gate behind an output pin and, depth first, every gate of its fan-in."""
        new = self.new
        _, top_name, top_pin = source
        stack = [top_name]
        while stack:
            name = stack[-1]
            if name in self.gates:
                stack.pop()
                continue
            master, connections = new.cells[name]
            directions = new.pins[master]
            pending = []
            for pin, net in connections.items():
                if directions[pin] == "OUTPUT" or isinstance(net, tuple) or net in self.reuse:
                    continue
                driver = new.source(net)
                if driver[0] == "cell" and not new.is_sequential(driver[1]) and driver[1] not in self.gates:
                    pending.append(driver[1])
            if pending:
                stack.extend(pending)
                if len(stack) > 500000:
                    raise NetlistError(f"{new.path}: a combinational loop through {name}")
                continue
            stack.pop()
            edit_name = f"{self.prefix}{len(self.gates)}"
            self.gates[name] = edit_name
            pins = []
            for pin, net in sorted(connections.items()):
                if directions[pin] == "OUTPUT":
                    if isinstance(net, tuple) or not new.loads.get(net):
                        continue
                    pins += [pin, "net", self.net_name(net)]
                else:
                    pins += [pin] + self.reference(net)
            self.emit("gate", edit_name, master, pins)
            self.gate_masters[master] += 1
        return self.net_name(new.cells[top_name][1][top_pin])

    def net_name(self, net):
        if net not in self.nets:
            self.nets[net] = f"{self.prefix}n{len(self.nets)}"
            self.emit("net", self.nets[net])
        return self.nets[net]


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="netlist written from the start database")
    parser.add_argument("--base", required=True, help="the unpatched RTL, synthesized")
    parser.add_argument("--new", required=True, help="the patched RTL, synthesized the same way")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", default="", help="register name patterns that count as changed")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--removed-limit", type=float, default=0.05,
                        help="largest share of the database's flops that the new netlist may lack")
    parser.add_argument("--liberty", required=True, help="Liberty file with the functions of the cells")
    parser.add_argument("--conflicts", type=int, default=20000, help="SAT conflicts per node in the comparison")
    parser.add_argument("--work", required=True, help="folder for the comparison's logic network")
    parser.add_argument("--report", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--reuse", default="", help="file of lines NEW_NET DATABASE_CELL PIN: the new netlist's net "
                        "is taken from the net on that pin of the start database, as the final equivalence must confirm")
    args = parser.parse_args()

    try:
        library = read_lef(args.lef)
        database = Netlist(args.database, library)
        base = Netlist(args.base, library)
        new = Netlist(args.new, library)
    except (OSError, NetlistError) as error:
        sys.exit(f"FAIL {error}")
    problems = []
    changed_ports = []

    # SAME BLOCK
    for netlist in (base, new):
        if netlist.top != database.top:
            problems.append(f"{netlist.path}: top {netlist.top}, the database's is {database.top}")
        if sorted(netlist.ports.items()) != sorted(database.ports.items()):
            problems.append(f"{netlist.path}: its ports are not the database's")
        if netlist.macros() != database.macros():
            problems.append(f"{netlist.path}: its macros are not the database's")

    # REGISTER NAMES
    # The database's flops carry the names of its own synthesis, which the base netlist must
    # repeat exactly. A register of the new netlist is matched by name, or by its name
    # without the cell kind where synthesis chose another kind for it.
    database_flops = database.flops()
    base_flops = base.flops()
    if base_flops != database_flops:
        only_base = sorted(base_flops - database_flops)
        only_database = sorted(database_flops - base_flops)
        problems.append(f"{base.path}: its flops are not the database's: {len(only_base)} only in it "
                        f"({', '.join(only_base[:5])}), {len(only_database)} only in the database "
                        f"({', '.join(only_database[:5])})")
    by_key = {}
    for name in database_flops:
        by_key.setdefault(register_key(name), []).append(name)
    names_new = {}
    for name in new.cells:
        if not new.is_sequential(name):
            continue
        if name in database.cells:
            names_new[name] = name
        elif new.is_flop(name) and len(by_key.get(register_key(name), [])) == 1:
            names_new[name] = by_key[register_key(name)][0]
        else:
            names_new[name] = name
    names_base = {name: name for name in base.cells if base.is_sequential(name)}
    new_flops = new.flops()
    matched = {names_new[name] for name in new_flops if names_new[name] in database_flops}
    added = sorted(name for name in new_flops if names_new[name] not in database_flops)
    added_set = set(added)
    removed = sorted(database_flops - matched)
    if database_flops and len(removed) > args.removed_limit * len(database_flops):
        problems.append(f"{new.path}: {len(removed)} of the database's {len(database_flops)} flops are not in it, "
                        f"over {100 * args.removed_limit:.0f}%, so its registers do not match the database's")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)

    # CONE COMPARISON
    # Both netlists name their registers alike, so a cone is named by the registers, ports,
    # macro outputs and constants it starts from, and by the kinds and pins of its gates.
    # Pins whose cones differ in structure are then compared by function.
    base_cones = Cones(base, names_base)
    new_cones = Cones(new, names_new)
    patterns = args.changed.split()
    changed = {}                # new netlist cell -> pins to rewire
    forced = []
    candidates = []             # (new netlist cell or port, pin, base net, new net)
    for name in sorted(names_new):
        target = names_new[name]
        if name in added_set:
            continue
        if target not in base.cells:
            if new.master(name) not in new.blocks and not new.is_flop(name):
                sys.exit(f"FAIL {name}: a {new.master(name)} that the base netlist lacks; only flops may be added")
            continue
        try:
            before = base_cones.endpoint(target)
            after = new_cones.endpoint(name)
        except NetlistError as error:
            sys.exit(f"FAIL {error}")
        pins = []
        if family(new.master(name)) != family(base.master(target)) and new.is_flop(name):
            pins = sorted(after)
        elif any(fnmatch.fnmatchcase(target, pattern) or fnmatch.fnmatchcase(register_key(target), pattern)
                 for pattern in patterns):
            pins = sorted(after)
            forced.append(target)
        else:
            for pin in sorted(set(before) | set(after)):
                if pin not in before or pin not in after:
                    pins.append(pin)
                elif before[pin] != after[pin]:
                    candidates.append((name, pin, base.cells[target][1][pin], new.cells[name][1][pin]))
        if pins:
            changed[name] = pins
    unused_patterns = [p for p in patterns
                       if not any(fnmatch.fnmatchcase(names_new[n], p) or fnmatch.fnmatchcase(register_key(names_new[n]), p)
                                  for n in names_new)]
    if unused_patterns:
        sys.exit(f"FAIL changed-register patterns that match no register: {' '.join(unused_patterns)}")
    output_ports = [bit for bit in new.port_order if new.ports[bit] == "OUTPUT" and not bit.startswith("scan_out")]
    for bit in output_ports:
        if base_cones.digest(bit) != new_cones.digest(bit):
            candidates.append((None, bit, bit, bit))

    structural = len(candidates)
    proven = 0
    if candidates:
        masters = {base.master(c) for c in base.cells} | {new.master(c) for c in new.cells}
        try:
            check = FunctionalCheck(read_functions(args.liberty, masters))
            pairs = []
            for name, pin, before, after in candidates:
                pairs.append(check.pair(check.node("b", base, names_base, before),
                                        check.node("n", new, names_new, after)))
            equal = check.run(args.work, args.conflicts)
        except (OSError, NetlistError) as error:
            sys.exit(f"FAIL {error}")
        for (name, pin, _, _), index in zip(candidates, pairs):
            if equal[index]:
                proven += 1
            elif name is None:
                changed_ports.append(pin)
            else:
                changed.setdefault(name, []).append(pin)
    for name, pins in changed.items():
        pins.sort()
        if new.master(name) in new.blocks and any(pin in CLOCK_PINS for pin in pins):
            sys.exit(f"FAIL {name}: the clock of a macro changed, which the patch does not handle")

    # CONTROL PEERS
    # A clock or reset pin of a new or changed flop goes on the database net of the nearest
    # flop that takes the same signal (through buffers) in the new netlist and keeps it.
    peer_groups = {}
    def peers(name, pin):
        key = (pin, new_cones.digest(new.cells[name][1][pin]))
        if key not in peer_groups:
            members = []
            for other in new_flops:
                if other == name or other in changed and pin in changed[other] or other in added_set:
                    continue
                if pin in new.cells[other][1] and not isinstance(new.cells[other][1][pin], tuple) \
                        and new_cones.digest(new.cells[other][1][pin]) == key[1]:
                    members.append(names_new[other])
            peer_groups[key] = (f"peers_{len(peer_groups)}", sorted(members))
        return peer_groups[key]

    # EDITS
    # REUSED NETS
    # A net of the new netlist that the start database already computes, such as the logic
    # before a register that the patch removes, is taken from the database instead of copied.
    reuse = {}
    if args.reuse:
        try:
            lines = open(args.reuse).read().splitlines()
        except OSError as error:
            sys.exit(f"FAIL {error}")
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3:
                sys.exit(f"FAIL {args.reuse}:{number}: expected NEW_NET DATABASE_CELL PIN")
            net, cell, pin = words
            if net not in new.driver:
                sys.exit(f"FAIL {args.reuse}:{number}: the new netlist has no driven net {net}")
            if cell not in database.cells or not isinstance(database.cells[cell][1].get(pin), str):
                sys.exit(f"FAIL {args.reuse}:{number}: the database has no net on {cell}/{pin}")
            reuse[net] = (cell, pin)
    edits = Edits(new, database, names_new, args.prefix, reuse)
    for name in removed:
        edits.emit("remove", name)
    scan_masters = collections.Counter()
    for name in added:
        master = new.master(name)
        scan_master = re.sub(r"__(df|edf)", r"__s\1", master)
        q_net = new.cells[name][1].get("Q")
        q_net = q_net if isinstance(q_net, str) and q_net not in database.driver and q_net not in database.loads \
            else f"{args.prefix}{name}_q"
        edits.emit("register", name, scan_master, q_net)
        scan_masters[scan_master] += 1
    retyped = []
    for name, pins in changed.items():
        target = names_new[name]
        if new.is_flop(name) and family(new.master(name)) != family(database.master(target).replace("__s", "__", 1)):
            scan_master = re.sub(r"__(df|edf)", r"__s\1", new.master(name))
            edits.emit("retype", target, scan_master)
            retyped.append((target, database.master(target), scan_master))
    used_groups = set()
    for name in added + sorted(changed):
        target = names_new[name]
        pins = sorted(new.input_pins(name)) if name in added else changed[name]
        for pin in pins:
            net = new.cells[name][1][pin]
            if new.is_flop(name) and pin in CONTROL_PINS and not isinstance(net, tuple):
                group, members = peers(name, pin)
                if members:
                    used_groups.add((group, tuple(members)))
                    edits.emit("control", target, pin, group)
                    continue
            try:
                reference = edits.reference(net) if not isinstance(net, tuple) else ["const", net[1]]
            except NetlistError as error:
                sys.exit(f"FAIL {error}")
            # Each clone of a clock gate takes the same enable.
            targets = [target]
            if not new.is_flop(name) and new.master(name) not in new.blocks:
                targets += sorted(c for c in database.cells if c.startswith(target + "_copy"))
            for each in targets:
                edits.emit("attach", each, pin, reference)
    for bit in changed_ports:
        try:
            edits.emit("attach_port", bit, edits.reference(bit))
        except NetlistError as error:
            sys.exit(f"FAIL {error}")
    group_lines = [" ".join(["group", group] + [tcl_word(m) for m in members]) for group, members in sorted(used_groups)]

    with open(args.edits, "w") as output:
        for line in group_lines + edits.lines:
            output.write(line + "\n")

    # REPORT
    changed_registers = sorted(names_new[n] for n in changed if new.is_flop(n))
    changed_other = sorted(names_new[n] for n in changed if not new.is_flop(n))
    unused = sorted(f"{cell}/{pin}" for cell, pin in set(reuse.values()) - edits.reused)
    if unused:
        sys.exit(f"FAIL reused database nets that no copied cone reads: {', '.join(unused[:5])}")
    with open(args.report, "w") as report:
        report.write(f"database netlist {args.database}\nbase netlist {args.base}\nnew netlist {args.new}\n")
        report.write(f"reused database nets {len(edits.reused)}\n")
        report.write(f"database flops {len(database_flops)}\nnew netlist flops {len(new_flops)}\n")
        report.write(f"changed flops {len(changed_registers)}\nnew flops {len(added)}\nremoved flops {len(removed)}\n")
        report.write(f"pins of unlike structure {structural}\npins of unlike structure proven equal {proven}\n")
        report.write(f"changed by pattern {len(forced)}\n")
        report.write(f"changed clock gates and macros {len(changed_other)}\nchanged output ports {len(changed_ports)}\n")
        report.write(f"retyped flops {len(retyped)}\n")
        report.write(f"copied gates {sum(edits.gate_masters.values())}\n")
        for kind, count in sorted(edits.leaves.items()):
            report.write(f"cone leaves, {kind} {count}\n")
        for master, count in sorted(edits.gate_masters.items()):
            report.write(f"copied {master} {count}\n")
        for master, count in sorted(scan_masters.items()):
            report.write(f"new flop {master} {count}\n")
        for label, items in (("changed_register", changed_registers), ("new_register", [names_new[n] for n in added]),
                             ("removed_register", removed), ("forced_register", forced),
                             ("changed_endpoint", changed_other), ("changed_port", changed_ports)):
            for item in items:
                pins = ",".join(changed[next(n for n in changed if names_new[n] == item)]) \
                    if label in ("changed_register", "changed_endpoint") else ""
                report.write(f"{label} {item}{' ' + pins if pins else ''}\n")
        for target, before, after in retyped:
            report.write(f"retyped {target} {before} {after}\n")
    print(f"changed registers {len(changed_registers)}, new {len(added)}, removed {len(removed)}, "
          f"other endpoints {len(changed_other)}, output ports {len(changed_ports)}, "
          f"gates to copy {sum(edits.gate_masters.values())}")


if __name__ == "__main__":
    main()
