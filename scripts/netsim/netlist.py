"""Structural Verilog netlist reader."""

import re
from dataclasses import dataclass, field

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{}:;,.=#])"
    r"|(?P<space>\s+)"
    r"|(?P<other>.)"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def port_bits(self, port):
        """Bits of a port, most significant first."""
        return expand_name(port, self.ranges)


def expand_name(name, ranges):
    if name not in ranges:
        return [(name, None)]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)]


def constant_bits(text):
    """Bits of a sized or plain constant, most significant first."""
    if "'" not in text:
        return [("const", c) for c in format(int(text), "032b")]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += (digit if digit != "?" else "z") * width
            else:
                bits += format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{width}b")
    size = int(size)
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = bits.rjust(size, fill)[-size:]
    return [("const", c) for c in bits]


def tokens(text):
    text = COMMENT.sub(" ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            yield ("other", match.group())
        elif kind == "escaped":
            yield ("name", match.group("escaped"))
        else:
            yield (kind, match.group())


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position]
        return ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "name" and value not in ("input", "output", "inout", "wire", "logic", "reg"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                self.assignment(module)
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected '{value}' in module {module.name}")

    def skip_balanced(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)

    def declaration(self, module):
        direction = self.take()[1]
        names_range = None
        while True:
            kind, value = self.peek()
            if value in ("wire", "reg", "logic", "signed"):
                self.take()
            elif value == "[":
                self.take()
                msb = int(self.take()[1])
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                names_range = (msb, lsb)
            elif kind == "name":
                name = self.take()[1]
                if names_range is not None:
                    module.ranges[name] = names_range
                if direction in ("input", "output", "inout"):
                    module.directions[name] = direction
            elif value == ",":
                self.take()
            elif value == ";":
                self.take()
                return
            elif value == "=":
                raise NetlistError(f"{self.path}: net assignment in a declaration is not supported")
            else:
                raise NetlistError(f"{self.path}: unexpected '{value}' in a declaration")

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else [("const", "0")] * (len(left) - len(right)) + right
            module.assigns.append((left, right))
            if self.take()[1] == ";":
                return

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        instance = Instance(cell, self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.path}: positional connection on {instance.name} is not supported")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            bits = []
            if self.peek()[0] == "number" and self.items[self.position + 1][1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected '{value}' in an expression")
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(value, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [(value, msb)]
        return expand_name(value, module.ranges)


def read_modules(path):
    with open(path) as handle:
        return Parser(handle.read(), path).modules()


def read_cell_pins(paths):
    """Pin directions of library cells and models, by cell name."""
    cells = {}
    header = re.compile(r"^\s*module\s+(\w+)", re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        if "`define RTM_ICG_MODEL" in text:
            body = text.split("`define RTM_ICG_MODEL", 1)[1].split("endmodule", 1)[0]
            pins = {name: "input" for name in re.findall(r"input\s+(\w+);", body)}
            pins.update({name: "output" for name in re.findall(r"output\s+(\w+);", body)})
            for name in re.findall(r"^`RTM_ICG_MODEL\((\w+)\)", text, re.M):
                cells[name] = pins
            continue
        starts = [match.start() for match in header.finditer(text)] + [len(text)]
        for start, end in zip(starts, starts[1:]):
            chunk = text[start:end].split("endmodule", 1)[0]
            name = header.match(chunk).group(1)
            pins = {}
            for direction, pin in re.findall(r"\b(input|output|inout)\b[^;,)]*?(\w+)\s*[;,)]", chunk):
                pins[pin] = direction
            cells[name] = pins
    return cells


class Design:
    """A module with its drivers resolved to bits."""

    def __init__(self, module, cell_pins, submodules):
        self.module = module
        self.cell_pins = cell_pins
        self.submodules = submodules
        self.drivers = {}
        self.instances = {instance.name: instance for instance in module.instances}
        for name, direction in module.directions.items():
            if direction == "input":
                for bit in module.port_bits(name):
                    self.drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.drivers[target] = ("assign", source)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.pin_direction(instance.cell, pin) != "output":
                    continue
                for offset, bit in enumerate(bits):
                    if bit[0] == "const":
                        continue
                    self.drivers[bit] = ("pin", instance, pin, len(bits) - 1 - offset)

    def missing_cells(self):
        return sorted({i.cell for i in self.module.instances if i.cell not in self.cell_pins and i.cell not in self.submodules})

    def pin_direction(self, cell, pin):
        if cell in self.submodules:
            return self.submodules[cell].directions.get(pin)
        return self.cell_pins.get(cell, {}).get(pin)

    def pin_bit(self, instance, pin, index=0):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        if instance.cell in self.submodules:
            sub = self.submodules[instance.cell]
            low = min(sub.ranges.get(pin, (0, 0)))
            index -= low
        return bits[len(bits) - 1 - index]
