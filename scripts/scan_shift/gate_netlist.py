# Structural Verilog reader

import re

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{},;:.=#])
  | (?P<other>\S)
""", re.S | re.X)

SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise ValueError(f"{path}:{line}: unexpected '{match.group()}' in a structural netlist")
        value = match.group()
        # Keep the backslash on escaped names, which differ from a bit of a bus
        if kind == "escaped" and SIMPLE_NAME.match(value[1:]):
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else f"{int(digit, 16):04b}"
                       for digit in digits)
    elif base == "o":
        bits = "".join(f"{int(digit, 8):03b}" for digit in digits)
    else:
        bits = bin(int(digits))[2:]
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["const:" + bit for bit in bits]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, value=None):
        kind, text = self.peek()
        if kind is None or (value is not None and text != value):
            raise ValueError(f"{self.path}: expected '{value}', found '{text}' near token {self.position}")
        self.position += 1
        return text

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            word = self.take()
            if word != "module":
                raise ValueError(f"{self.path}: expected 'module', found '{word}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take(), self.path)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module, word)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, word):
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if word in ("input", "output", "inout"):
                module.directions[name] = word
            if self.take() == ";":
                return

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(text)
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        msb = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise ValueError(f"{self.path}: width mismatch in an assign of module {module.name}")
        module.assigns.extend(zip(left, right))

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise ValueError(f"{self.path}: parameterized instance of {cell} in {module.name}")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text, path), path).modules()


def read_ansi_ports(path):
    """Port directions and widths of a behavioural model with an ANSI header."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for module in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S):
        ports = {}
        for match in re.finditer(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                                 module.group(2)):
            direction, msb, lsb, name = match.groups()
            bounds = (int(msb), int(lsb)) if msb else None
            ports[name] = (direction, bounds)
        found[module.group(1)] = ports
    return found
