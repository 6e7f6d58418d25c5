# Structural Verilog reader

import re

from layout_common import CheckFailed

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckFailed(f"unreadable netlist text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        found.append((kind, value))
    return found


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> index) & 1) for index in reversed(range(32))]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    size = {"b": 1, "o": 3, "h": 4}.get(base)
    if size is None:
        value = int(digits)
        bits = [str((value >> index) & 1) for index in reversed(range(int(width or 32)))]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * size
            else:
                bits += list(format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{size}b"))
    count = int(width) if width else len(bits)
    bits = (["0"] * count + bits)[-count:]
    return [f"const:{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.assigns = []
        self.instances = []


def parse(text):
    """Return {module name: Module} from flat or hierarchical structural Verilog."""
    items = tokens(text)
    modules = {}
    index = 0

    def expect(value):
        nonlocal index
        if items[index][1] != value:
            raise CheckFailed(f"netlist: expected {value!r} near {items[index - 3:index + 3]}")
        index += 1

    def range_at():
        nonlocal index
        if items[index][1] != "[":
            return None
        high, low = int(items[index + 1][1]), int(items[index + 3][1])
        expect("[")
        index += 1
        expect(":")
        index += 1
        expect("]")
        return high, low

    def expression():
        nonlocal index
        kind, value = items[index]
        if value == "{":
            index += 1
            parts = []
            while items[index][1] != "}":
                parts.append(expression())
                if items[index][1] == ",":
                    index += 1
            index += 1
            return ("concat", parts)
        index += 1
        if kind == "number":
            return ("const", constant_bits(value))
        if items[index][1] == "[":
            index += 1
            high = int(items[index][1])
            index += 1
            low = high
            if items[index][1] == ":":
                low = int(items[index + 1][1])
                index += 2
            expect("]")
            return ("slice", value, high, low)
        return ("name", value)

    while index < len(items):
        if items[index][1] != "module":
            raise CheckFailed(f"netlist: expected a module, found {items[index][1]!r}")
        module = Module(items[index + 1][1])
        index += 2
        if items[index][1] == "(":
            index += 1
            while items[index][1] != ")":
                if items[index][1] != ",":
                    module.ports.append(items[index][1])
                index += 1
            index += 1
        expect(";")
        while items[index][1] != "endmodule":
            word = items[index][1]
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                index += 1
                while items[index][1] in ("wire", "reg", "signed"):
                    index += 1
                bounds = range_at()
                while True:
                    name = items[index][1]
                    index += 1
                    module.ranges[name] = bounds
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if items[index][1] == ",":
                        index += 1
                        continue
                    break
                expect(";")
            elif word == "assign":
                index += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                module.assigns.append((left, right))
            else:
                cell, name = word, items[index + 1][1]
                index += 2
                if items[index][1] == "#":
                    raise CheckFailed(f"netlist: parameters on instance {name} are not read")
                expect("(")
                pins = {}
                while items[index][1] != ")":
                    if items[index][1] == ",":
                        index += 1
                        continue
                    expect(".")
                    pin = items[index][1]
                    index += 1
                    expect("(")
                    pins[pin] = None if items[index][1] == ")" else expression()
                    expect(")")
                index += 1
                expect(";")
                module.instances.append((cell, name, pins))
        index += 1
        modules[module.name] = module
    return modules


def bits_of(module, expression):
    kind = expression[0]
    if kind == "const":
        return expression[1]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits_of(module, part)]
    if kind == "slice":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    name = expression[1]
    bounds = module.ranges.get(name)
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def port_bits(module, port):
    return bits_of(module, ("name", port))


class Design:
    """Bit-level connectivity of one top module with every defined submodule expanded."""

    def __init__(self, modules, top):
        if top not in modules:
            raise CheckFailed(f"netlist has no module {top}")
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self._expand(modules, modules[top], "")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, one, two):
        one, two = self.find(one), self.find(two)
        if one != two:
            if two.startswith("const:"):
                one, two = two, one
            self.parent[two] = one

    def _net(self, prefix, bit):
        return bit if bit.startswith("const:") else prefix + bit

    def _expand(self, modules, module, prefix):
        for left, right in module.assigns:
            left_bits, right_bits = bits_of(module, left), bits_of(module, right)
            for one, two in zip(reversed(left_bits), reversed(right_bits)):
                self.join(self._net(prefix, one), self._net(prefix, two))
        for cell, name, pins in module.instances:
            path = f"{prefix}{name}"
            if cell in modules:
                child = modules[cell]
                for pin, expression in pins.items():
                    if expression is None:
                        continue
                    outer = bits_of(module, expression)
                    inner = port_bits(child, pin)
                    for one, two in zip(reversed(outer), reversed(inner)):
                        self.join(self._net(prefix, one), f"{path}/{two}")
                self._expand(modules, child, f"{path}/")
            else:
                connections = {}
                for pin, expression in pins.items():
                    if expression is None:
                        continue
                    bits = bits_of(module, expression)
                    if len(bits) == 1:
                        connections[pin] = self._net(prefix, bits[0])
                    else:
                        for offset, bit in enumerate(reversed(bits)):
                            connections[f"{pin}[{offset}]"] = self._net(prefix, bit)
                self.cells.append((path, cell, connections))

    def resolve(self):
        """Replace every net by its root, once all joins are done."""
        self.cells = [(path, cell, {pin: self.find(net) for pin, net in pins.items()}) for path, cell, pins in self.cells]
