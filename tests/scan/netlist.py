# ============================================================================
# netlist.py : reader for flat structural Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unreadable text at line {line}: {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    """Bits of a sized constant, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if any(digit in "xXzZ?" for digit in digits):
        return ["x"] * width
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self):
        result = []
        for port in self.ports:
            for bit in self.bits(port):
                result.append((bit, self.direction.get(port, "input")))
        return result


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {token[1]!r} (token {self.index})")
        self.index += 1
        return token

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()[1]
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def range_(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression as net names or constants, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                if self.peek()[1] == "}":
                    self.take("}")
                    return bits
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"unexpected {value!r} in an expression")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    self.ansi_port(module, value)
                    continue
                if kind == "name":
                    module.ports.append(value)
                elif value != ",":
                    raise NetlistError(f"unexpected {value!r} in the port list of {module.name}")
            self.take(")")
        self.take(";")

        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take()[1] == ";":
                        break
            elif value in ("always", "initial", "function", "task", "specify", "parameter", "localparam"):
                raise NetlistError(f"{module.name} is not a structural netlist ({value})")
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"unexpected {value!r} in {module.name}")

    def ansi_port(self, module, direction):
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        bit_range = self.range_() if self.peek()[1] == "[" else None
        name = self.take()[1]
        module.ports.append(name)
        module.direction[name] = direction
        module.ranges[name] = bit_range

    def declaration(self, module):
        kind = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        bit_range = self.range_() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if self.peek()[1] == "=":
                raise NetlistError(f"initialized declaration of {name} in {module.name}")
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if bit_range is not None or name not in module.ranges:
                module.ranges[name] = bit_range
            if self.take()[1] == ";":
                return

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        instance = Instance(cell, self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            if self.peek()[1] == "module":
                module = self.module()
                result[module.name] = module
            else:
                self.take()
        return result


def read_modules(path):
    with open(path) as handle:
        return Parser(tokenize(handle.read())).modules()


# ----------------------------------------------------------------------------
# Port directions of library cells
# ----------------------------------------------------------------------------
def library_ports(paths):
    """Pin directions and widths of every module in behavioural model files."""
    ports = {}
    header = re.compile(r"^\s*module\s+\\?(\S+?)\s*[#(;]", re.M)
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;,)]+)")
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for chunk in re.split(r"\bendmodule\b", text):
            match = header.search(chunk)
            if not match:
                continue
            pins = {}
            for direction, _, msb, lsb, names in declaration.findall(chunk):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for name in re.split(r"[\s,]+", names.strip()):
                    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                        pins[name] = (direction, width)
            ports[match.group(1)] = pins
    return ports
