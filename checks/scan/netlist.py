# Structural netlist reader

import re
from dataclasses import dataclass, field

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>[()\[\]{},;:.=#])",
    re.S,
)


@dataclass
class Port:
    name: str
    direction: str
    bits: list


@dataclass
class Instance:
    master: str
    name: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    port_order: list = field(default_factory=list)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind is not None:
            found.append((kind, match.group(kind)))
    return found


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("x" * 4 if digit == "x" else "z" * 4 if digit == "z" else format(int(digit, 16), "04b")
                       for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"1'b{bit}" for bit in bits]


class Reader:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def identifier(self):
        kind, value = self.peek()
        if kind not in ("name", "escaped"):
            raise ValueError(f"expected a name, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{value}")
        if value == ")":
            return []
        name = self.identifier()
        selected = self.range()
        if selected is None:
            declared = module.ranges.get(name)
            if declared is None:
                return [name]
            high, low = declared
        else:
            high, low = selected
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def declaration_bits(name, declared):
    if declared is None:
        return [name]
    high, low = declared
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_module(reader):
    module = Module(reader.identifier())
    if reader.peek()[1] == "(":
        reader.take("(")
        while reader.peek()[1] != ")":
            if reader.peek()[1] == ",":
                reader.take(",")
                continue
            module.port_order.append(reader.identifier())
        reader.take(")")
    reader.take(";")

    # Declarations, assignments and instances
    while True:
        kind, value = reader.peek()
        if value == "endmodule":
            reader.take()
            return module
        if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            reader.take()
            declared = reader.range()
            while True:
                name = reader.identifier()
                if declared is not None:
                    module.ranges[name] = declared
                if value in ("input", "output", "inout"):
                    module.ports[name] = Port(name, value, declaration_bits(name, declared))
                if reader.take() == ";":
                    break
            continue
        if value == "assign":
            reader.take()
            target = reader.expression(module)
            reader.take("=")
            source = reader.expression(module)
            reader.take(";")
            module.assigns.append((target, source))
            continue
        master = reader.identifier()
        if reader.peek()[1] == "#":
            raise ValueError(f"parameterised instance of {master} is not supported")
        name = reader.identifier()
        pins = {}
        reader.take("(")
        while reader.peek()[1] != ")":
            if reader.peek()[1] == ",":
                reader.take(",")
                continue
            reader.take(".")
            pin = reader.identifier()
            reader.take("(")
            pins[pin] = reader.expression(module)
            reader.take(")")
        reader.take(")")
        reader.take(";")
        module.instances.append(Instance(master, name, pins))


def read_netlist(path):
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while reader.peek()[0] is not None:
        if reader.take() == "module":
            module = read_module(reader)
            modules[module.name] = module
    return modules
