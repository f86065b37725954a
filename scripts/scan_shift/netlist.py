"""Structural Verilog as OpenROAD writes it: modules, ports, nets by bit, instances and assigns."""

import re

TOKEN = re.compile(r"""\\\S+|//[^\n]*|/\*.*?\*/|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S""", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")


class NetlistError(Exception):
    pass


def plain(token):
    """An escaped identifier that needs no escape is the same name without it."""
    if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
        return token[1:]
    return token


def constant_bits(token):
    """Bits of a sized constant, most significant first."""
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)$", token)
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "").lower()
    if any(char in "xz" for char in digits):
        raise NetlistError(f"constant {token} has unknown bits")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # (name, direction, [bit names, msb first])
        self.ranges = {}           # declared vectors: name -> (msb, lsb)
        self.instances = []        # (master, name, {pin: [bit names, msb first]})
        self.assigns = []          # (left bit, right bit)
        self.alias = {}

    def port_bits(self, name):
        for port, _, bits in self.ports:
            if port == name:
                return bits
        raise NetlistError(f"{self.name} has no port {name}")

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def net(self, bit):
        """Canonical net of a bit name, after the assigns."""
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def resolve_assigns(self):
        # A constant or a port keeps its name, so that the trace can tell where it goes.
        port_bits = {bit for _, _, bits in self.ports for bit in bits}
        for left, right in self.assigns:
            left, right = self.net(left), self.net(right)
            if left == right:
                continue
            if left.startswith("1'b") or (left in port_bits and not right.startswith("1'b")):
                self.alias[right] = left
            else:
                self.alias[left] = right


class Parser:
    def __init__(self, text, source):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.source = source

    def error(self, message):
        context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
        return NetlistError(f"{self.source}: {message} near '{context}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise self.error("unexpected end of file")
        if expected is not None and token != expected:
            raise self.error(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if not (token.startswith("\\") or SIMPLE_NAME.match(token)):
            raise self.error(f"expected a name, found {token!r}")
        return plain(token)

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise self.error(f"expected a number, found {token!r}")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise self.error(f"expected 'module', found {self.peek()!r}")
            module = self.module()
            if module.name in found:
                raise self.error(f"module {module.name} is defined twice")
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.name())
        order = []
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    raise self.error("ANSI port declarations are not supported")
                order.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        directions = {}
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.take()
                declared = self.range()
                while True:
                    name = self.name()
                    if declared:
                        module.ranges[name] = declared
                    if keyword in ("input", "output", "inout"):
                        directions[name] = keyword
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise self.error("assign of different widths")
                module.assigns.extend(zip(left, right))
            else:
                module.instances.append(self.instance(module))
        self.take("endmodule")

        for name in order:
            if name not in directions:
                raise self.error(f"port {name} of {module.name} has no direction")
            module.ports.append((name, directions[name], module.bits_of(name)))
        module.resolve_assigns()
        return module

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            raise self.error(f"parameters on {master} are not supported")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise self.error(f"{name}: connections by position are not supported")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return master, name, pins

    def expression(self, module):
        """Bit names of an expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = self.name()
        if self.peek() != "[":
            return module.bits_of(name)
        self.take("[")
        msb = self.number()
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            found = Parser(handle.read(), str(path)).modules()
        for name, module in found.items():
            if name in modules:
                raise NetlistError(f"module {name} is defined in more than one netlist")
            modules[name] = module
    return modules
