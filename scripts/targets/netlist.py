import glob
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEFS = os.path.join(FLOW_HOME, "platforms", "asap7", "lef", "*.lef")

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV)")
SCAN_FLOP = re.compile(r"^SDF")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
BLOCKS = {"ulsc_tile"}


class NetlistError(Exception):
    pass


# CELL PINS

def read_lef_pins(paths=None):
    """Signal pin directions of every LEF macro: {cell: {pin: direction}}."""
    cells = {}
    paths = paths if paths is not None else sorted(glob.glob(KIT_LEFS))
    if not paths:
        raise NetlistError(f"no LEF files at {KIT_LEFS}")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
                body = pin.group(2)
                if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
                    continue
                found = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
                pins[pin.group(1)] = found.group(1).lower() if found else "inout"
            cells[macro.group(1)] = pins
    return cells


# TOKENS

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:#])
""", re.X | re.S)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = found.lastgroup
        if kind == "escaped":
            tokens.append(("name", found.group()[1:]))
        elif kind in ("name", "number", "symbol"):
            tokens.append((kind, found.group()))
        position = found.end()
    return tokens


def constant_bits(text):
    """A sized or plain number as bits, most significant first."""
    if "'" not in text:
        value = int(text)
        return ["1" if value >> index & 1 else "0" for index in reversed(range(32))]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x" if digit == "x" else "z"] * step)
            else:
                bits.extend(format(int(digit, 16), f"0{step}b"))
    else:
        bits = list(format(int(digits), "b"))
    width = int(width) if width else len(bits)
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


# PARSER

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # names in order
        self.directions = {}     # port name -> input/output/inout
        self.ranges = {}         # net name -> (msb, lsb) or None
        self.instances = []      # (cell, name, {pin: expression})
        self.assigns = []        # (left expression, right expression)

    def bits(self, name):
        if name not in self.ranges:
            raise NetlistError(f"module {self.name}: {name} is not declared")
        span = self.ranges[name]
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self):
        return {port: self.bits(port) for port in self.ports}


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("unexpected end of file")
        if value is not None and token[1] != value:
            raise NetlistError(f"expected {value!r}, found {token[1]!r} near token {self.index}")
        self.index += 1
        return token[1]

    def skip_parentheses(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def number(self):
        kind, value = self.peek()
        if kind != "number":
            raise NetlistError(f"expected a number, found {value!r}")
        self.take()
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            value = self.take()
            if value != "module":
                raise NetlistError(f"expected module, found {value!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_parentheses()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value in ("input", "output", "inout"):
                    self.declaration(module, value, ansi=True)
                    continue
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            value = self.peek()[1]
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                self.assignment(module)
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                raise NetlistError(f"module {module.name}: cannot read {value!r}")

    def declaration(self, module, kind, ansi=False):
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        span = self.range()
        while True:
            name = self.take()
            module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if ansi:
                    module.ports.append(name)
            if kind in ("supply0", "supply1"):
                module.assigns.append(([name], ["0" if kind == "supply0" else "1"]))
            if self.peek()[1] == "[":
                raise NetlistError(f"module {module.name}: array {name} in a netlist")
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append((module.bits(name), self.expression(module)))
            if ansi:
                if self.peek()[1] == ",":
                    following = self.peek(1)[1]
                    if following in ("input", "output", "inout"):
                        self.take(",")
                        return
                    self.take(",")
                    continue
                return
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = (["0"] * len(left) + right)[-len(left):]
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_parentheses()
        name = self.take()
        if self.peek()[1] == "[":
            raise NetlistError(f"module {module.name}: instance array {name}")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            if self.peek()[1] != ".":
                raise NetlistError(f"module {module.name}: instance {name} of {cell} connects by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        """An expression as bits, most significant first. Constants are '0', '1', 'x' or 'z'."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"module {module.name}: cannot read expression at {value!r}")
        name = self.take()
        if name not in module.ranges:
            module.ranges[name] = None
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        span = module.ranges[name]
        if span is None:
            raise NetlistError(f"module {module.name}: {name} is scalar but selected")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_files(paths):
    modules = {}
    for path in paths:
        if not os.path.exists(path):
            raise NetlistError(f"{path} does not exist")
        with open(path) as handle:
            text = handle.read()
        try:
            modules.update(Parser(tokenize(text)).modules())
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from None
    if not modules:
        raise NetlistError(f"no module in {' '.join(paths)}")
    return modules


# FLAT DESIGN

class Design:
    """A flat view of one module: leaf cells, nets as numbers, drivers and loads."""

    def __init__(self, modules, top, cell_pins, divider="/"):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlist")
        self.top = top
        self.cell_pins = cell_pins
        self.modules = modules
        self.divider = divider
        self.parent = {}
        self.cells = []          # (name, type, {pin: [net bit keys]})
        self.ports = {}          # port -> (direction, [keys])
        module = modules[top]
        for port in module.ports:
            if port not in module.directions:
                raise NetlistError(f"module {top}: port {port} has no direction")
            keys = [self.key("", bit) for bit in module.bits(port)]
            self.ports[port] = (module.directions[port], keys)
        self.flatten(module, "", {})
        self.index()

    # Union of net names that are one net.
    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b.startswith("const:"):
                a, b = b, a
            self.parent[b] = a

    def key(self, prefix, bit):
        if bit in ("0", "1", "x", "z"):
            return "const:" + bit
        return prefix + bit

    def flatten(self, module, prefix, bindings):
        for key, bound in bindings.items():
            self.union(key, bound)
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(self.key(prefix, a), self.key(prefix, b))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                inner = {}
                for pin, bits in pins.items():
                    if pin not in child.ranges:
                        raise NetlistError(f"{path}: {cell} has no port {pin}")
                    child_bits = child.bits(pin)
                    bits = (["z"] * len(child_bits) + bits)[-len(child_bits):]
                    for child_bit, bit in zip(child_bits, bits):
                        if bit != "z":
                            inner[path + self.divider + child_bit] = self.key(prefix, bit)
                self.flatten(child, path + self.divider, inner)
                continue
            if cell not in self.cell_pins:
                raise NetlistError(f"{path}: cell {cell} is neither a module nor in a LEF")
            known = self.cell_pins[cell]
            connections = {}
            for pin, bits in pins.items():
                names = pin_bits(known, pin, len(bits))
                if names is None:
                    raise NetlistError(f"{path}: {cell} has no pin {pin} of width {len(bits)}")
                for pin_name, bit in zip(names, bits):
                    connections[pin_name] = self.key(prefix, bit)
            self.cells.append((path, cell, connections))

    def index(self):
        """Nets become numbers; each has one driver and a list of loads."""
        numbers = {}

        def number(key):
            root = self.find(key)
            if root not in numbers:
                numbers[root] = len(numbers)
            return numbers[root]

        self.driver = {}
        self.loads = {}
        self.constant = set()
        self.net_name = {}
        for port, (direction, keys) in self.ports.items():
            nets = [number(key) for key in keys]
            self.ports[port] = (direction, nets)
            for bit, net in zip(port_bit_names(port, len(nets)), nets):
                self.net_name.setdefault(net, bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        cells = []
        for index, (name, cell, connections) in enumerate(self.cells):
            pins = {}
            for pin, key in connections.items():
                net = number(key)
                pins[pin] = net
                direction = self.cell_pins[cell].get(pin, self.cell_pins[cell].get(pin.split("[")[0], "inout"))
                if direction == "output":
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
            cells.append((name, cell, pins))
        self.cells = cells
        for root, net in numbers.items():
            if root.startswith("const:"):
                self.constant.add(net)
            self.net_name.setdefault(net, root)
        self.net_count = len(numbers)

    def direction(self, index, pin):
        known = self.cell_pins[self.cells[index][1]]
        return known.get(pin, known.get(pin.split("[")[0], "inout"))

    def outputs(self, index):
        return [net for pin, net in self.cells[index][2].items() if self.direction(index, pin) == "output"]

    def port_nets(self, port):
        if port not in self.ports:
            raise NetlistError(f"{self.top} has no port {port}")
        return self.ports[port][1]


def port_bit_names(port, width):
    if width == 1:
        return [port]
    return [f"{port}[{index}]" for index in reversed(range(width))]


def pin_bits(known, pin, width):
    """The cell's bit pins for a connection, most significant first."""
    if width == 1 and pin in known:
        return [pin]
    indices = sorted((int(found.group(1)) for name in known
                      for found in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)] if found), reverse=True)
    if len(indices) != width:
        return None
    return [f"{pin}[{index}]" for index in indices]


def module_pins(module):
    """A netlist module's ports as cell pins, for an instance of it that stays a black box."""
    pins = {}
    for port in module.ports:
        direction = module.directions.get(port)
        if direction is None:
            raise NetlistError(f"module {module.name}: port {port} has no direction")
        for bit in module.bits(port):
            pins[bit] = direction
    return pins


# CELL KINDS

def kind(cell):
    if cell in BLOCKS:
        return "block"
    if FLOP.match(cell):
        return "flop"
    if LATCH.match(cell):
        return "latch"
    if CLOCK_GATE.match(cell):
        return "clock_gate"
    if MACRO.match(cell):
        return "macro"
    return "logic"


def in_scope(name, scope):
    return name.startswith(scope + "/") or name.startswith(scope + ".")


# CONES

def forward(design, nets):
    """Nets reached from the given ones through logic cells, and the other loads met on the way."""
    reached = set(nets)
    stack = list(nets)
    ends = []
    while stack:
        net = stack.pop()
        for load, pin in design.loads.get(net, []):
            if load != "port" and kind(design.cells[load][1]) == "logic":
                for output in design.outputs(load):
                    if output not in reached:
                        reached.add(output)
                        stack.append(output)
            else:
                ends.append((load, pin, net))
    return reached, ends


def backward(design, nets, within=None):
    """Nets that reach the given ones through logic cells, optionally only among a set of nets."""
    reached = set(nets)
    stack = list(nets)
    while stack:
        net = stack.pop()
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port" or kind(design.cells[driver[0]][1]) != "logic":
            continue
        index = driver[0]
        for pin, source in design.cells[index][2].items():
            if design.direction(index, pin) == "output" or source in reached:
                continue
            if within is not None and source not in within:
                continue
            reached.add(source)
            stack.append(source)
    return reached
