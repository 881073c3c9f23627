#!/usr/bin/env python3
# ============================================================================
# netlist_reader.py
# Structural Verilog netlist reader for the checks
# ============================================================================

import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = []


def tokenize(text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment"):
            line += value.count("\n")
            continue
        if kind == "other":
            raise NetlistError(f"line {line}: character {value!r} is not read")
        if kind == "escaped":
            kind = "name"
            value = value[1:]
        tokens.append((kind, value, line))
    return tokens


class Parser:

    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def fail(self, text):
        if self.position < len(self.tokens):
            line = self.tokens[self.position][2]
        else:
            line = "end"
        raise NetlistError(f"{self.path}, line {line}: {text}")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail(f"file ends, expected {expected or 'more text'}")
        kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def take_name(self):
        kind, value, _ = self.tokens[self.position]
        if kind != "name":
            self.fail(f"expected a name, found {value!r}")
        self.position += 1
        return value

    # Nets and expressions
    def bit_select(self):
        self.take("[")
        first = self.take()
        if self.peek() == ":":
            self.take(":")
            second = self.take()
            self.take("]")
            return f"[{first}:{second}]"
        self.take("]")
        return f"[{first}]"

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        kind = self.tokens[self.position][0]
        if kind == "number":
            return ("constant", self.take())
        name = self.take_name()
        if self.peek() == "[":
            name += self.bit_select()
        return ("net", name)

    # Statements
    def skip_range(self):
        if self.peek() == "[":
            self.bit_select()

    def declaration(self, module, keyword):
        self.skip_range()
        while True:
            name = self.take_name()
            if keyword in ("input", "output", "inout"):
                module.ports[name] = keyword
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.fail(f"parameters on instance of {cell} are not read")
        name = self.take_name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {name}: only named connections are read")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            if self.peek() == ")":
                pins[pin] = None
            else:
                pins[pin] = self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def module(self):
        self.take("module")
        module = Module(self.take_name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                self.fail(f"module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, token)
            elif token == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                module.aliases.append((target, source))
            elif self.tokens[self.position][0] == "name":
                self.instance(module, self.take())
            else:
                self.fail(f"statement starting with {token!r} is not read")

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.peek() != "module":
                self.fail(f"statement starting with {self.peek()!r} outside a module")
            module = self.module()
            modules[module.name] = module
        return modules


def read_netlist(path):
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    modules = Parser(tokenize(text), path).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def top_module(modules, name=None):
    if name is not None:
        if name not in modules:
            raise NetlistError(f"module {name} not in the netlist")
        return modules[name]
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(m.name for m in tops)}")
    return tops[0]


# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------
KIT_CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<vt>R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINVDC)")

# The nine regional gates are the wrapped ICGs named u_icg. Every other ICG
# was inferred by synthesis for a group of flops with one load enable.
REGIONAL_GATE = re.compile(r"(?:^|[./])u_icg$")


def kit_cell(cell):
    match = KIT_CELL.match(cell)
    if match is None:
        return None, None
    return match.group("base"), match.group("vt")


def regional_gate(name):
    return REGIONAL_GATE.search(name.replace("\\", "")) is not None


# ----------------------------------------------------------------------------
# Copy for simulation
# ----------------------------------------------------------------------------
def simulation_copy(text):
    # The kit's Verilog holds the RVT cells only, which behave as the LVT and
    # SLVT cells of the same name do. Physical cells have no model.
    text = re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", text)
    return re.sub(r"^\s*(?:TAPCELL|FILLER|FILL|DECAP)\w*_ASAP7_75t_R\s+\S+\s*\(\s*\)\s*;\s*$", "", text,
                  flags=re.MULTILINE)


def main():
    if len(sys.argv) != 4 or sys.argv[1] != "simulation-copy":
        print("usage: netlist_reader.py simulation-copy NETLIST COPY", file=sys.stderr)
        return 1
    try:
        with open(sys.argv[2], encoding="utf-8") as stream:
            text = stream.read()
        with open(sys.argv[3], "w", encoding="utf-8") as stream:
            stream.write(simulation_copy(text))
    except OSError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
