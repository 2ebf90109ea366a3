# ------------------------------------------------------------------------------
# netlist.py : reader of the layout's structural Verilog netlists
# ------------------------------------------------------------------------------

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        """Bits of a net or port, most significant first."""
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


# ------------------------------------------------------------------ tokens
def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: file ends inside a statement")
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")

    def identifier(self):
        kind, value, _ = self.take()
        if kind == "name":
            return value
        if kind == "escaped":
            return value
        self.index -= 1
        self.fail(f"expected a name, found '{value}'")

    def integer(self):
        kind, value, _ = self.take()
        if kind != "number":
            self.index -= 1
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb


# ------------------------------------------------------------------ expressions
def expression(reader, module):
    """Bits of a connection, most significant first. Constants are '0', '1', 'x' or 'z'."""
    kind, value, _ = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(expression(reader, module))
            if reader.peek()[1] == ",":
                reader.take(",")
                continue
            reader.take("}")
            return bits
    if kind == "constant":
        reader.take()
        width, _, rest = value.partition("'")
        base = rest.lstrip("sS")[0].lower()
        digits = rest.lstrip("sS")[1:].replace("_", "").lower()
        if base != "b":
            reader.fail(f"constant {value} is not written in binary")
        if width and int(width) != len(digits):
            reader.fail(f"constant {value} has {len(digits)} digits for width {width}")
        return list(digits)
    name = reader.identifier()
    if reader.peek()[1] != "[":
        if name not in module.ranges:
            module.ranges[name] = None
        return module.bits(name)
    reader.take("[")
    high = reader.integer()
    if reader.peek()[1] == ":":
        reader.take(":")
        low = reader.integer()
        reader.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    reader.take("]")
    return [f"{name}[{high}]"]


# ------------------------------------------------------------------ statements
def declaration(reader, module, keyword):
    width = reader.optional_range()
    names = [reader.identifier()]
    while reader.peek()[1] == ",":
        reader.take(",")
        names.append(reader.identifier())
    reader.take(";")
    for name in names:
        if keyword in DIRECTIONS:
            if name not in module.ports:
                reader.fail(f"{keyword} {name} is not in the port list")
            module.directions[name] = keyword
        module.ranges[name] = width


def instance(reader, module, cell):
    line = reader.peek()[2]
    item = Instance(cell, reader.identifier(), line)
    reader.take("(")
    if reader.peek()[1] != ")":
        while True:
            reader.take(".")
            pin = reader.identifier()
            reader.take("(")
            bits = [] if reader.peek()[1] == ")" else expression(reader, module)
            reader.take(")")
            if pin in item.pins:
                reader.fail(f"pin {pin} of {item.name} is connected twice")
            item.pins[pin] = bits
            if reader.peek()[1] == ",":
                reader.take(",")
                continue
            break
    reader.take(")")
    reader.take(";")
    module.instances.append(item)


def module_body(reader):
    reader.take("module")
    module = Module(reader.identifier())
    reader.take("(")
    if reader.peek()[1] != ")":
        module.ports.append(reader.identifier())
        while reader.peek()[1] == ",":
            reader.take(",")
            module.ports.append(reader.identifier())
    reader.take(")")
    reader.take(";")

    while True:
        kind, value, _ = reader.peek()
        if value == "endmodule":
            reader.take()
            break
        if kind == "name" and value in DIRECTIONS + ("wire",):
            reader.take()
            declaration(reader, module, value)
        elif value == "assign":
            reader.take()
            left = expression(reader, module)
            reader.take("=")
            right = expression(reader, module)
            reader.take(";")
            if len(left) != len(right):
                reader.fail(f"assign of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
        elif kind in ("name", "escaped"):
            reader.take()
            instance(reader, module, value)
        else:
            reader.fail(f"unexpected '{value}' in module {module.name}")

    for port in module.ports:
        if port not in module.directions:
            raise NetlistError(f"{reader.path}: port {port} of {module.name} has no direction")
    return module


def read(path):
    """Modules of a netlist file by name."""
    with open(path) as source:
        text = source.read()
    reader = Reader(tokenize(text, path), path)
    modules = {}
    while reader.peek()[0] != "end":
        if reader.peek()[1] != "module":
            reader.fail(f"unexpected '{reader.peek()[1]}' outside a module")
        module = module_body(reader)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules
