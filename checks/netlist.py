"""Reader for the flat gate-level Verilog that the layout flow writes."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.wires = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared port or wire, most significant first."""
        span = self.width.get(name, self.wires.get(name))
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def _clean(name):
    return name[1:] if name.startswith("\\") else name


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class _Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """A connection or assignment: a list of bit names, or constants as '1'b0' and '1'b1'."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        token = self.take()
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                text = digits
            elif base == "h":
                text = "".join(f"{int(d, 16):04b}" for d in digits)
            else:
                text = f"{int(digits):b}"
            text = text.rjust(int(size), "0")[-int(size):]
            return [f"1'b{bit}" for bit in text]
        name = _clean(token)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{i}]" for i in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(_clean(self.take()))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(_clean(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = _clean(self.take())
                    if token == "wire":
                        if span:
                            module.wires[name] = span
                    else:
                        module.direction[name] = token
                        if span:
                            module.width[name] = span
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(";")
                    break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assignment of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                instance = Instance(token, None)
                if self.peek() == "#":
                    raise NetlistError(f"{module.name}: parameterized instance of {token}")
                instance.name = _clean(self.take())
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append(instance)


def read(paths):
    """Modules of one or more netlist files, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = _Parser(_tokens(handle.read()))
        while parser.peek() is not None:
            if parser.peek() != "module":
                raise NetlistError(f"{path}: expected 'module', found '{parser.peek()}'")
            module = parser.module()
            modules[module.name] = module
    if not modules:
        raise NetlistError("no module in " + " ".join(paths))
    return modules


def pin_bits(module, instance, pin, child):
    """Bit names of a bus pin of an instance of a module that is itself in the netlist."""
    bits = child.bits(pin)
    nets = instance.pins.get(pin, [])
    if nets and len(nets) != len(bits):
        raise NetlistError(f"{module.name}/{instance.name}: {pin} has {len(nets)} bits, {child.name} declares {len(bits)}")
    return dict(zip(bits, nets))
