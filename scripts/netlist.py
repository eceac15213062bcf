# Structural netlist reader

import gzip
import re


class NetlistError(Exception):
    pass


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.clock_pins = set()

    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.sequential:
            return "register"
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        if not inputs and outputs:
            return "tie"
        if len(outputs) == 1 and len(inputs) == 1:
            function = self.functions.get(outputs[0], "").replace(" ", "")
            if function in (inputs[0], "(%s)" % inputs[0]):
                return "buffer"
            if function in ("!%s" % inputs[0], "(!%s)" % inputs[0]):
                return "inverter"
        if not outputs:
            return "physical"
        return "logic"


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
FUNCTION_RE = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
CLOCK_RE = re.compile(r'^\s*clock\s*:\s*"?true"?\s*;')


def read_liberty(paths, cells=None):
    """Read pin directions and register kinds from Liberty files."""
    cells = {} if cells is None else cells
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                match = CELL_RE.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN_RE.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = DIRECTION_RE.match(line)
                if match and pin is not None:
                    cell.pins[pin] = match.group(1)
                    continue
                match = FUNCTION_RE.match(line)
                if match and pin is not None:
                    cell.functions[pin] = match.group(1)
                    continue
                if CLOCK_RE.match(line) and pin is not None:
                    cell.clock_pins.add(pin)
                    continue
                stripped = line.strip()
                if stripped.startswith(("ff (", "ff(", "latch (", "latch(", "ff_bank", "latch_bank")):
                    cell.sequential = True
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
    return cells


# Verilog netlist

TOKEN_RE = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{};:,.=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError("unparsed text at line %d: %r" % (line, text[position:position + 40]))
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.widths and self.widths[name] is not None:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        index = self.position
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("unexpected end of netlist")
        if value is not None and token[1] != value:
            raise NetlistError("expected %r, found %r near token %d" % (value, token[1], self.position))
        self.position += 1
        return token[1]

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            keyword = self.take()
            if keyword != "module":
                raise NetlistError("expected module, found %r" % keyword)
            module = self.module()
            modules[module.name] = module
        return modules

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek()[1] != ")":
            module.port_order.append(self.take())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                width = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    module.widths[name] = width
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("assign of %d bits from %d in %s" % (len(left), len(right), module.name))
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)

    def instance(self, module):
        cell = self.take()
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, high)]
        return module.bits_of(name)


def constant_bits(text):
    if "'" not in text:
        value = bin(int(text))[2:]
        return ["1'b%s" % bit for bit in value.zfill(32)]
    width, rest = text.split("'")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = bin(int(digits))[2:]
    else:
        value = ""
        for digit in digits:
            if digit in "xz":
                value += digit * bits_per_digit
            else:
                value += bin(int(digit, 16 if base == "h" else 8 if base == "o" else 2))[2:].zfill(bits_per_digit)
    value = value[-int(width):].rjust(int(width), "0")
    return ["1'b%s" % bit for bit in value]


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    return Parser(tokenize(text)).modules()


# Connectivity of one module

class Connectivity:
    """Bit-level nets of a module, with assigns merged."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.drivers = {}
        self.loads = {}
        self.unknown = set()
        for port, direction in module.ports.items():
            for bit in module.bits_of(port):
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", port, bit))
                else:
                    self.loads.setdefault(net, []).append(("port", port, bit))
        for instance in module.instances:
            directions = pin_directions(instance.cell, cells, blocks)
            if directions is None:
                # Taps and fill have no pins in the netlist and no Liberty
                if instance.pins:
                    raise NetlistError("no Liberty or block for %s (instance %s)" % (instance.cell, instance.name))
                self.unknown.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError("cell %s has no pin %s (instance %s)" % (instance.cell, pin, instance.name))
                for index, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    net = self.find(bit)
                    end = (instance, pin, index, len(bits))
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(("cell",) + end)
                    else:
                        self.loads.setdefault(net, []).append(("cell",) + end)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        if first.startswith("1'b") and second.startswith("1'b"):
            return
        if second.startswith("1'b"):
            first, second = second, first
        root_first = self.find(first)
        root_second = self.find(second)
        if root_first != root_second:
            if root_second.startswith("1'b"):
                root_first, root_second = root_second, root_first
            self.parent[root_second] = root_first


def pin_directions(cell_name, cells, blocks):
    if cell_name in blocks:
        return blocks[cell_name]
    cell = cells.get(cell_name)
    if cell is None:
        return None
    return cell.pins


def block_directions(module):
    return {port: direction for port, direction in module.ports.items()}


# Tracing through buffers and inverters

PASSING = ("buffer", "inverter")


def cell_kind(instance, cells, blocks):
    if instance.cell in blocks:
        return "block"
    if instance.cell.startswith("fakeram"):
        return "sram"
    return cells[instance.cell].kind()


def output_nets(connectivity, instance, cells):
    """Nets driven by a cell's outputs."""
    directions = cells[instance.cell].pins
    nets = []
    for pin, bits in instance.pins.items():
        if directions.get(pin) == "output":
            nets.extend(connectivity.find(bit) for bit in bits if not bit.startswith("1'b"))
    return nets


def input_net(connectivity, instance, cells):
    """Net on the one input of a buffer or inverter."""
    directions = cells[instance.cell].pins
    nets = [connectivity.find(bits[0]) for pin, bits in instance.pins.items()
            if directions.get(pin) == "input" and bits]
    if len(nets) != 1:
        raise NetlistError("%s %s has %d inputs connected" % (instance.cell, instance.name, len(nets)))
    return nets[0]


def trace_back(connectivity, net, cells, blocks):
    """Follow a net back through buffers and inverters to its source.

    Returns the cells passed, from the net back, and the source end."""
    passed = []
    seen = set()
    while True:
        if net in seen:
            raise NetlistError("loop of buffers at net %s" % net)
        seen.add(net)
        if net.startswith("1'b"):
            return passed, ("constant", net)
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            return passed, ("drivers", len(drivers), net)
        driver = drivers[0]
        if driver[0] == "port":
            return passed, driver
        instance = driver[1]
        kind = cell_kind(instance, cells, blocks)
        if kind in PASSING:
            passed.append(instance)
            net = input_net(connectivity, instance, cells)
            continue
        return passed, driver


def trace_forward(connectivity, net, cells, blocks):
    """Follow a net forward through buffers and inverters.

    Returns the cells passed and the sink ends, each with the number of
    inverters on its way."""
    passed = []
    sinks = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in connectivity.loads.get(net, []):
            if load[0] == "port":
                sinks.append((load, inversions))
                continue
            instance = load[1]
            kind = cell_kind(instance, cells, blocks)
            if kind in PASSING:
                passed.append(instance)
                step = 1 if kind == "inverter" else 0
                for output in output_nets(connectivity, instance, cells):
                    queue.append((output, inversions + step))
                continue
            sinks.append((load, inversions))
    return passed, sinks


def kit_liberty(flow_home, corner="TT"):
    """The kit's standard cell Liberty of every Vt, and the fakeram views."""
    import glob
    import os
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for family, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                         ("SIMPLE", "211120"), ("SEQ", "220123")):
        for vt in ("RVT", "LVT", "SLVT"):
            matches = glob.glob(os.path.join(folder, "asap7sc7p5t_%s_%s_%s_nldm_%s.lib*" % (family, vt, corner, date)))
            if len(matches) != 1:
                raise NetlistError("Liberty for %s %s %s not found once in %s" % (family, vt, corner, folder))
            files.append(matches[0])
    for macro in ("fakeram_256x128", "fakeram7_256x32"):
        files.append(os.path.join(folder, macro + ".lib"))
    return files
