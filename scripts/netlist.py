"""Gate netlist reader"""

import gzip
import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(
    r"""(?P<escaped>\\\S+)
      | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<symbol>[()\[\]{},;:.=#])
      | (?P<space>\s+)
      | (?P<other>.)""",
    re.VERBOSE,
)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {value!r}")
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    """Bits of a sized constant, LSB last, as '0', '1' or 'x'"""
    if "'" not in text:
        value = int(text)
        return [str((value >> i) & 1) for i in reversed(range(32))]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    width = int(size) if size else 32
    if base == 10:
        value = int(digits)
        return [str((value >> i) & 1) for i in reversed(range(width))]
    step = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit.lower() in "xz?":
            bits.extend("x" * step)
        else:
            bits.extend(format(int(digit, base), f"0{step}b"))
    bits = bits[-width:] if len(bits) >= width else ["0"] * (width - len(bits)) + bits
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, net):
        """Bits of a declared net, MSB first"""
        if net not in self.ranges or self.ranges[net] is None:
            return [net]
        msb, lsb = self.ranges[net]
        step = -1 if msb >= lsb else 1
        return [f"{net}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            context = " ".join(value for _, value in self.tokens[self.position:self.position + 8])
            raise NetlistError(f"expected {expected!r} at '{context}'")
        self.position += 1
        return token

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def range_(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            kind, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
            elif value == "primitive":
                self.skip_to("endprimitive")
            else:
                raise NetlistError(f"unexpected {value!r} outside a module")
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            raise NetlistError(f"module {module.name} has parameters")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    direction = value
                    if self.peek()[1] in ("wire", "logic", "reg"):
                        self.take()
                    bus = self.range_() if self.peek()[1] == "[" else None
                    name = self.take()[1]
                    module.directions[name] = direction
                    module.ranges[name] = bus
                    module.ports.append(name)
                elif kind == "name":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                direction = value
                if self.peek()[1] in ("wire", "logic", "reg"):
                    self.take()
                bus = self.range_() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if direction in ("input", "output", "inout"):
                        module.directions[name] = direction
                    if bus is not None or name not in module.ranges:
                        module.ranges[name] = bus
                    separator = self.take()[1]
                    if separator == ";":
                        break
            elif value == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take()[1] == ";":
                        break
            elif kind == "name":
                self.instance(module, value)
            else:
                raise NetlistError(f"unexpected {value!r} in module {module.name}")

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise NetlistError(f"instance of {cell} has parameters")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        """Bits of an expression, MSB first"""
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek(0)[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return [f"'{bit}" for bit in constant_bits(value)]
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                first = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take()
                    second = int(self.take()[1])
                    self.take("]")
                    step = -1 if first >= second else 1
                    return [f"{value}[{i}]" for i in range(first, second + step, step)]
                self.take("]")
                return [f"{value}[{first}]"]
            return module.bits(value)
        raise NetlistError(f"unexpected {value!r} in an expression")


def read_verilog(paths):
    modules = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        try:
            modules.update(Parser(tokenize(strip_comments(text))).modules())
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}")
    if not modules:
        raise NetlistError("no module found in " + " ".join(map(str, paths)))
    return modules


def read_lef_pins(paths):
    """Pin directions of every LEF macro: {macro: {pin: direction}}"""
    pins = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        macro = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not pins:
        raise NetlistError("no LEF macro found")
    return pins


class Flat:
    """A netlist flattened to leaf cells, with bits joined across hierarchy and assigns"""

    def __init__(self, modules, top, leaf_modules=()):
        if top not in modules:
            raise NetlistError(f"top module {top} not in the netlist")
        self.parent = {}
        self.cells = []
        self.ports = {}
        module = modules[top]
        for port in module.ports:
            self.ports[port] = [self.find(bit) for bit in module.bits(port)]
        self.elaborate(modules, module, "", set(leaf_modules))
        self.cells = [(cell, name, {pin: [self.find(bit) for bit in bits] for pin, bits in pins.items()})
                      for cell, name, pins in self.cells]
        self.ports = {port: [self.find(bit) for bit in bits] for port, bits in self.ports.items()}

    def find(self, bit):
        if bit.startswith("'"):
            return bit
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first.startswith("'"):
            first, second = second, first
        if second.startswith("'"):
            self.parent[first] = second
        else:
            self.parent[second] = first

    def elaborate(self, modules, module, prefix, leaf_modules):
        def local(bit):
            return bit if bit.startswith("'") else prefix + bit

        for left, right in module.assigns:
            if len(left) != len(right):
                right = (["'0"] * len(left) + right)[-len(left):]
            for target, source in zip(left, right):
                if not target.startswith("'"):
                    self.join(local(target), local(source))
        for cell, name, pins in module.instances:
            if cell in modules and cell not in leaf_modules:
                child = modules[cell]
                child_prefix = prefix + name + "/"
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{prefix}{name}: {cell} has no port {pin}")
                    inner = child.bits(pin)
                    if len(bits) != len(inner):
                        bits = (["'0"] * len(inner) + bits)[-len(inner):]
                    for outer_bit, inner_bit in zip(bits, inner):
                        self.join(child_prefix + inner_bit, local(outer_bit))
                self.elaborate(modules, child, child_prefix, leaf_modules)
            else:
                self.cells.append((cell, prefix + name, {pin: [local(bit) for bit in bits]
                                                        for pin, bits in pins.items()}))
