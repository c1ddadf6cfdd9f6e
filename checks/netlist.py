import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.X | re.S)


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"line {line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise ValueError("unexpected end of netlist")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise ValueError(f"expected '{expected}', found '{value}' at token {self.index}")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def net(self):
        """One connection: a net, a bit of a bus, a constant, a list or nothing."""
        if self.peek() == ")":
            return None
        if self.peek() == "{":
            # a concatenation, most significant bit first
            self.take("{")
            parts = [self.net()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.net())
            self.take("}")
            return parts
        value = self.take()
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            self.take("]")
            value = f"{value}[{bit}]"
        return value


def read(path):
    """Read a flat structural netlist into its top module."""
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = []
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.take())
        if reader.peek() == "#":
            raise ValueError(f"{module.name}: parameters are not supported")
        reader.skip_statement()
        while reader.peek() != "endmodule":
            word = reader.take()
            if word in ("input", "output", "inout", "wire"):
                bits = reader.range_()
                names = [reader.take()]
                while reader.peek() == ",":
                    reader.take(",")
                    names.append(reader.take())
                reader.take(";")
                if word != "wire":
                    for name in names:
                        module.ports[name] = (word, bits)
            elif word == "assign":
                target = reader.net()
                reader.take("=")
                source = reader.net()
                reader.take(";")
                module.assigns.append((target, source))
            else:
                name = reader.take()
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    pins[pin] = reader.net()
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append(Instance(word, name, pins))
        reader.take("endmodule")
        modules.append(module)
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules[-1]


def port_bits(module, direction):
    """Every bit of the ports of one direction, as the nets name them."""
    bits = []
    for name, (kind, width) in module.ports.items():
        if kind != direction:
            continue
        if width is None:
            bits.append(name)
        else:
            high, low = width
            step = 1 if high >= low else -1
            bits.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
    return bits
