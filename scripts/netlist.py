# Structural Verilog netlist reader

import re

from simulation import CheckError

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<attribute>\(\*.*?\*\))
""", re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"netlist line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            tokens.append((kind, match.group(), match.start()))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = start
        self.pins = {}


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError("netlist ends early")
        kind, value, start = self.tokens[self.index]
        if expected is not None and value != expected:
            line = self.text.count("\n", 0, start) + 1
            raise CheckError(f"netlist line {line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def position(self):
        return self.tokens[self.index][2]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise CheckError(f"netlist: expected a module, found {self.peek()!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take("assign")
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"netlist: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                module.instances.append(self.instance(module))
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        if kind in ("input", "output", "inout") and self.peek() == "wire":
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            break
        self.take(";")

    def instance(self, module):
        start = self.position()
        cell = self.take()
        if self.peek() == "#":
            raise CheckError(f"netlist: parameters on instance of {cell} are not supported")
        instance = Instance(cell, self.take(), start)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        instance.end = self.tokens[self.index][2] + 1
        self.take(";")
        return instance

    def expression(self, module):
        """Return the bits of a net expression, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return bits
        kind = self.tokens[self.index][0]
        value = self.take()
        if kind == "number":
            return constant_bits(value)
        name = value
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def constant_bits(literal):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", literal)
    if not match:
        return [f"1'b{int(literal) & 1}"]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else format(int(digit, 16), "04b")
                       for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_modules(text):
    return Parser(text).modules()


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]
