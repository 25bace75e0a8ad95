"""Structural Verilog netlists as written by Yosys and OpenROAD, read bit by bit."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
NET_TYPES = ("wire", "logic", "reg", "tri", "supply0", "supply1", "wand", "wor")


class NetlistError(Exception):
    pass


def tokenize(text, source):
    tokens = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment", "attribute") else 0
        position = match.end()
    return tokens


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        result = []
        for port in self.ports:
            if direction is None or self.direction.get(port) == direction:
                result.extend(self.bits(port))
        return result


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        width = max(value.bit_length(), 32)
        return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
    width_text, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    base = base.lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if per_digit is None:
        value = int(digits)
        bits = [str((value >> index) & 1) for index in range(max(value.bit_length(), 1) - 1, -1, -1)]
    else:
        for digit in digits:
            if digit in "xz?":
                bits.extend([digit.replace("?", "z")] * per_digit)
            else:
                bits.extend(format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{per_digit}b"))
    width = int(width_text) if width_text else max(len(bits), 32)
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = ([pad] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.source = source
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None, -1)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.source}:{token[2]}: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def fail(self, message):
        raise NetlistError(f"{self.source}:{self.peek()[2]}: {message}")

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            kind, value, _ = self.peek()
            if value == "module":
                module = self.module()
                result[module.name] = module
            elif kind == "symbol" and value == "`":
                self.fail("compiler directives are not expected in a netlist")
            else:
                self.fail(f"'{value}' outside a module")
        return result

    def range_(self):
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def integer(self):
        kind, value, _ = self.take()
        if kind != "number" or "'" in value:
            self.fail(f"expected a plain integer, found '{value}'")
        return int(value)

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.fail("parameterized modules are not expected in a netlist")
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            while self.peek()[1] != ")":
                value = self.peek()[1]
                if value in DIRECTIONS:
                    direction = self.take()[1]
                    continue
                if value in NET_TYPES or value == "signed":
                    self.take()
                    continue
                if value == "[":
                    bounds = self.range_()
                    name = self.take()[1]
                    module.ranges[name] = bounds
                else:
                    name = self.take()[1]
                module.ports.append(name)
                if direction:
                    module.direction[name] = direction
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.item(module)
        self.take("endmodule")
        return module

    def item(self, module):
        value = self.peek()[1]
        if value in DIRECTIONS or value in NET_TYPES:
            self.declaration(module)
        elif value == "assign":
            self.take()
            while True:
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                module.assigns.append((left, right))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
        elif self.peek()[0] == "name":
            self.instance(module)
        else:
            self.fail(f"unexpected '{value}' in module {module.name}")

    def declaration(self, module):
        direction = None
        if self.peek()[1] in DIRECTIONS:
            direction = self.take()[1]
        while self.peek()[1] in NET_TYPES or self.peek()[1] == "signed":
            self.take()
        bounds = self.range_() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if bounds is not None:
                module.ranges[name] = bounds
            if direction:
                module.direction[name] = direction
            if self.peek()[1] == "=":
                self.fail("net declaration assignments are not expected in a netlist")
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.fail(f"parameters on instance of {cell} are not expected in a netlist")
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.fail(f"instance arrays ({name}) are not expected in a netlist")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"instance {name}: only named connections are read")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            self.fail(f"instance {name} appears twice")
        module.instances[name] = Instance(name, cell, pins)

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = self.integer()
                if self.peek()[1] == ":":
                    self.take(":")
                    low = self.integer()
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{value}[{high}]"]
            return module.bits(value)
        self.fail(f"cannot read expression at '{value}'")


def read(paths):
    """Modules of one or more netlist files, by name."""
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        for name, module in Parser(tokenize(text, path), path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice ({path})")
            modules[name] = module
    return modules


def port_directions(paths):
    """Pin directions of the cell and macro models, by module and pin."""
    header = re.compile(r"\bmodule\s+\\?(\S+?)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", re.DOTALL)
    result = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
        for match in header.finditer(text):
            name, port_list, body = match.groups()
            pins = {}
            direction = None
            for fragment in port_list.split(","):
                direction = _declared(fragment, direction, pins)
            for statement in body.split(";"):
                _declared(statement, None, pins)
            result[name] = pins
    return result


def _declared(fragment, direction, pins):
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", re.sub(r"\[[^\]]*\]", " ", fragment))
    if words and words[0] in DIRECTIONS:
        direction = words[0]
    if direction is None:
        return None
    for word in words:
        if word not in DIRECTIONS and word not in NET_TYPES and word != "signed":
            pins[word] = direction
    return direction
