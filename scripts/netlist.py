"""Flat gate netlist and cell library reader."""

import re
from collections import defaultdict


class NetlistError(Exception):
    pass


# Liberty

def read_liberty(paths):
    """Give {cell: Cell} from Liberty files, with pin directions and functions."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"can't read {path}: {error}")
        found = 0
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            body = group_body(text, match.end() - 1)
            cells[match.group(1)] = Cell(match.group(1), body)
            found += 1
        if not found:
            raise NetlistError(f"{path} holds no cell")
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise NetlistError("unbalanced braces in Liberty")


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.sequential = re.search(r'\b(ff|latch|ff_bank|latch_bank)\s*\(', body) is not None
        self.clock_gate = "clock_gating_integrated_cell" in body
        for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
            pin_body = group_body(body, match.end() - 1)
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                self.inputs.add(match.group(2))
            elif direction.group(1) == "output":
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                self.outputs[match.group(2)] = function.group(1).replace(" ", "") if function else None

    def follower(self):
        """Give (input, output, inverting) for a one-input buffer or inverter, else None."""
        if self.sequential or self.clock_gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        (source,) = self.inputs
        ((output, function),) = self.outputs.items()
        if function in (source, f"({source})"):
            return source, output, False
        if function in (f"!{source}", f"(!{source})", f"!({source})"):
            return source, output, True
        return None


# Verilog

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif constant is not None:
            yield "constant", constant
        elif number is not None:
            yield "number", number
        else:
            yield "symbol", symbol


class Netlist:
    """One flat module: ports, instances and the nets between them, bit by bit."""

    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"can't read {path}: {error}")
        self.parse(list(tokens(text)))
        self.connect()

    # Parse the module
    def parse(self, items):
        self.items = items
        self.at = 0
        self.expect("name", "module")
        self.module = self.take("name")
        self.skip_to(";")
        while True:
            kind, word = self.take_any()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("symbol", "=")
                right = self.expression()
                self.expect("symbol", ";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif kind == "name":
                self.instance(word)
            else:
                raise NetlistError(f"unparsed text at '{word}' (token {self.at})")

    def take_any(self):
        if self.at >= len(self.items):
            raise NetlistError("the netlist ends inside the module")
        item = self.items[self.at]
        self.at += 1
        return item

    def take(self, kind):
        found, word = self.take_any()
        if found != kind:
            raise NetlistError(f"expected a {kind}, found '{word}' (token {self.at})")
        return word

    def expect(self, kind, word):
        found = self.take_any()
        if found != (kind, word):
            raise NetlistError(f"expected '{word}', found '{found[1]}' (token {self.at})")

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else (None, None)

    def skip_to(self, symbol):
        while self.take_any() != ("symbol", symbol):
            pass

    def declaration(self, kind):
        low = high = None
        if self.peek() == ("symbol", "["):
            self.take_any()
            high = int(self.take("number"))
            self.expect("symbol", ":")
            low = int(self.take("number"))
            self.expect("symbol", "]")
        while True:
            name = self.take("name")
            if high is not None:
                self.widths[name] = (high, low)
            if kind != "wire":
                self.ports[name] = kind
            separator = self.take("symbol")
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"unparsed declaration of {name}")

    def instance(self, cell):
        if self.peek() == ("symbol", "#"):
            raise NetlistError(f"parameters on an instance of {cell}")
        name = self.take("name")
        self.expect("symbol", "(")
        pins = {}
        while self.peek() != ("symbol", ")"):
            self.expect("symbol", ".")
            pin = self.take("name")
            self.expect("symbol", "(")
            pins[pin] = self.expression() if self.peek() != ("symbol", ")") else []
            self.expect("symbol", ")")
            if self.peek() == ("symbol", ","):
                self.take_any()
        self.expect("symbol", ")")
        self.expect("symbol", ";")
        if name in self.instances:
            raise NetlistError(f"two instances named {name}")
        self.instances[name] = (cell, pins)

    def expression(self):
        """Give the bits of a net expression, most significant first."""
        kind, word = self.take_any()
        if (kind, word) == ("symbol", "{"):
            bits = []
            while True:
                bits += self.expression()
                separator = self.take("symbol")
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError("unparsed concatenation")
        if kind == "constant":
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise NetlistError(f"unknown constant {word}")
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        if kind != "name":
            raise NetlistError(f"unparsed net expression at '{word}'")
        if self.peek() == ("symbol", "["):
            self.take_any()
            high = int(self.take("number"))
            if self.peek() == ("symbol", ":"):
                self.take_any()
                low = int(self.take("number"))
                self.expect("symbol", "]")
                step = -1 if high >= low else 1
                return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
            self.expect("symbol", "]")
            return [f"{word}[{high}]"]
        if word in self.widths:
            high, low = self.widths[word]
            step = -1 if high >= low else 1
            return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
        return [word]

    # Build drivers and loads
    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise NetlistError(f"assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def port_bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def connect(self):
        for name, kind in self.ports.items():
            for bit in self.port_bits(name):
                if kind == "input":
                    self.drivers[self.resolve(bit)] = ("port", bit)
                elif kind == "output":
                    self.loads[self.resolve(bit)].append(("port", bit))
        missing = set()
        for name, (cell_name, pins) in self.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                # Taps and fill have no pins and no timing view
                if any(pins.values()):
                    missing.add(cell_name)
                continue
            for pin, bits in pins.items():
                if len(bits) == 1:
                    keys = [pin]
                else:
                    keys = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for key, bit in zip(keys, bits):
                    net = self.resolve(bit)
                    if pin in cell.outputs:
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers")
                        self.drivers[net] = (name, key)
                    elif pin in cell.inputs:
                        self.loads[net].append((name, key))
                    else:
                        raise NetlistError(f"{cell_name} has no pin {pin} ({name})")
        if missing:
            raise NetlistError(f"cells without a Liberty view: {', '.join(sorted(missing))}")

    # Queries
    def cell_of(self, instance):
        return self.cells[self.instances[instance][0]]

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        if not bits:
            return None
        return self.resolve(bits[0])

    def port_net(self, bit):
        return self.resolve(bit)

    def follow(self, net, inverted=False):
        """Walk forward through buffers and inverters from net.

        Gives the loads beyond them as (instance or "port", pin, inverted),
        and the buffers and inverters passed."""
        ends = []
        passed = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "port":
                    ends.append(("port", pin, parity))
                    continue
                follower = self.cell_of(instance).follower()
                if follower is None:
                    ends.append((instance, pin, parity))
                    continue
                _, output, inverting = follower
                passed.append(instance)
                following = self.pin_net(instance, output)
                if following is not None:
                    stack.append((following, parity ^ inverting))
        return ends, passed

    def source(self, net, inverted=False, through_gates=False):
        """Walk back through buffers and inverters (and clock gates, if asked).

        Gives the driver reached as (instance or "port", pin, inverted)."""
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"loop of buffers at {net}")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None, None, inverted
            instance, pin = driver
            if instance == "port":
                return "port", pin, inverted
            cell = self.cell_of(instance)
            follower = cell.follower()
            if follower is not None:
                source, _, inverting = follower
                net = self.pin_net(instance, source)
                inverted ^= inverting
            elif through_gates and cell.clock_gate:
                net = self.pin_net(instance, "CLK")
            else:
                return instance, pin, inverted


def clock_root(netlist, instance):
    """Give (root, rising) for a flop's clock, through buffers, inverters and clock gates."""
    cell = netlist.cell_of(instance)
    for pin, falling in (("CLK", False), ("CLK_N", True)):
        if pin in cell.inputs:
            net = netlist.pin_net(instance, pin)
            if net is None:
                return None, None
            root, root_pin, inverted = netlist.source(net, through_gates=True)
            name = root_pin if root == "port" else root
            return name, not (falling ^ inverted)
    return None, None


def load(netlist_path, liberty_paths):
    cells = read_liberty(liberty_paths)
    return Netlist(netlist_path, cells)
