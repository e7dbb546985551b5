# Liberty cell reader

import gzip
import itertools
import re

TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*;')


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def split_cells(text):
    """Cell groups by name as raw text, so only the cells asked for are parsed."""
    cells = {}
    starts = list(re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        cells[match.group(1)] = text[match.start():end]
    return cells


def parse_group(chunk):
    """The first group of a chunk, as nested dicts of attributes and groups."""
    root = {"type": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    for match in TOKEN.finditer(chunk):
        if match.group(1):
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'),
                     "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced braces in a Liberty cell")
            stack.pop()
            if len(stack) == 1:
                return root["groups"][0]
        else:
            stack[-1]["attrs"].setdefault(match.group(3), match.group(4).strip().strip('"'))
    raise ValueError("unterminated Liberty cell")


class Cell:
    def __init__(self, group):
        self.name = group["name"]
        self.gating = group["attrs"].get("clock_gating_integrated_cell")
        self.pins = {}
        self.states = {}
        self.gate_pins = {}
        for sub in group["groups"]:
            if sub["type"] == "pin":
                for pin in sub["name"].replace('"', "").split(","):
                    self.pins[pin.strip()] = sub["attrs"]
                    for attr in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                 "clock_gate_test_pin", "clock_gate_out_pin"):
                        if sub["attrs"].get(attr) == "true":
                            self.gate_pins[attr] = pin.strip()
            elif sub["type"] in ("ff", "latch"):
                names = [name.strip() for name in sub["name"].split(",")]
                self.states[names[0]] = (sub["type"], sub["attrs"], False)
                if len(names) > 1 and names[1]:
                    self.states[names[1]] = (sub["type"], sub["attrs"], True)

    def direction(self, pin):
        return self.pins.get(pin, {}).get("direction")

    def inputs(self):
        return [pin for pin, attrs in self.pins.items() if attrs.get("direction") == "input"]

    def outputs(self):
        return [pin for pin, attrs in self.pins.items() if attrs.get("direction") == "output"]


def read_cells(lib_paths, wanted=None, keep=None):
    """Cells by name. wanted: names to parse; keep: a test on a cell's raw text."""
    cells = {}
    for path in lib_paths:
        for name, chunk in split_cells(read_text(path)).items():
            if name in cells:
                continue
            if (wanted is not None and name in wanted) or (keep is not None and keep(chunk)):
                cells[name] = Cell(parse_group(chunk))
    return cells


# Boolean functions

EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPR_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unparsed Liberty function: {text}")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


class Function:
    """A Liberty function string, evaluated on a dict of 0/1 values."""

    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"unparsed Liberty function: {text}")
        self.variables = sorted({token for token in self.tokens if re.match(r"[A-Za-z_]", token)})

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^"):
                return node
            node = ("and", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_unary())
        return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"unbalanced Liberty function: {self.text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unparsed Liberty function: {self.text}")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def verilog(self, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return node[1]
        if kind == "const":
            return f"1'b{node[1]}"
        if kind == "not":
            return "~" + self.verilog(node[1])
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.verilog(node[1])} {operator} {self.verilog(node[2])})"

    def verilog_mux(self, fixed=None):
        """The function as a multiplexer tree, split on the input that leaves the smallest cofactors."""
        fixed = fixed or {}
        free = [name for name in self.variables if name not in fixed]
        table = [self.evaluate({**fixed, **values}) for values in assignments(free)]
        if len(set(table)) == 1:
            return f"1'b{table[0]}"
        for name in free:
            column = [values[name] for values in assignments(free)]
            if table == column:
                return name
            if table == [1 - bit for bit in column]:
                return "~" + name

        def support(values):
            rest = [name for name in free if name not in values]
            return sum(any(self.evaluate({**fixed, **values, **other, name: 0})
                           != self.evaluate({**fixed, **values, **other, name: 1})
                           for other in assignments([each for each in rest if each != name]))
                       for name in rest)

        split = min(free, key=lambda name: support({name: 0}) + support({name: 1}))
        high = self.verilog_mux({**fixed, split: 1})
        low = self.verilog_mux({**fixed, split: 0})
        return f"({split} ? {high} : {low})"

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


def assignments(names):
    for bits in itertools.product((0, 1), repeat=len(names)):
        yield dict(zip(names, bits))
