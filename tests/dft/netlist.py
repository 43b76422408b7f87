"""Reader for the flow's structural Verilog netlists and the pin directions of their cells."""

import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    line = 1
    out = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            out.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    if position != len(text):
        raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
    return out


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}      # port bit -> direction
        self.ranges = {}     # bus name -> (msb, lsb)
        self.instances = {}  # name -> (cell, {pin bit: net bit or None})


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def peek(self):
        if self.index >= len(self.items):
            return (None, None, -1)
        return self.items[self.index]

    def take(self, expected=None):
        item = self.peek()
        if item[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.path}:{item[2]}: expected {expected!r}, found {item[1]!r}")
        self.index += 1
        return item

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: expected a name, found {value!r}")
        return value

    def integer(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"{self.path}:{line}: expected a number, found {value!r}")
        return int(value)

    def bits(self, module, name):
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self, module):
        """Net bits of one connection, most significant first."""
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            out = []
            while True:
                out.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return out
        if kind == "number":
            self.take()
            if "'" not in value:
                raise NetlistError(f"{self.path}:{line}: bare number {value} in a connection")
            size, digits = value.split("'")
            base = digits[0].lower() if digits[0] not in "sS" else digits[1].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            if base != "b":
                raise NetlistError(f"{self.path}:{line}: constant {value} is not binary")
            digits = digits.rjust(int(size), "0") if size else digits
            return [f"1'b{digit}" for digit in digits]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.integer()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return self.bits(module, name)

    def declaration(self, module, keyword):
        bus = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.identifier()
            if bus is not None:
                module.ranges[name] = bus
            if keyword in ("input", "output", "inout"):
                for bit in self.bits(module, name):
                    module.ports[bit] = keyword
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            nets = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = nets
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        module.instances[name] = (cell, pins)

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(module, value)
            elif kind in ("name", "escaped"):
                self.take()
                self.instance(module, value)
            else:
                raise NetlistError(f"{self.path}:{line}: cannot read statement at {value!r}")


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    parser = Parser(tokens(text, path), path)
    modules = {}
    while parser.peek()[0] is not None:
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def expand_pins(module):
    """Replaces each instance's pin lists by pin bits: PIN for one bit, PIN[k] for buses."""
    for name, (cell, pins) in module.instances.items():
        flat = {}
        for pin, nets in pins.items():
            if len(nets) == 1:
                flat[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    flat[f"{pin}[{len(nets) - 1 - offset}]"] = net
        module.instances[name] = (cell, flat)


def read_lef_directions(paths):
    """Cell name -> {pin: INPUT or OUTPUT}, from the LEF macros; buses keep LEF's bit names."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    cells[cell] = {}
                elif words[0] == "PIN" and cell is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[cell][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell:
                        cell = None
    return cells


def lef_pin(name):
    """LEF writes bus bits as name[3] or name\\[3\\]; both become name[3]."""
    return name.replace("\\[", "[").replace("\\]", "]")
