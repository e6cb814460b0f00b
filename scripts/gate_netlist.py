"""Reading of flat gate-level Verilog netlists and of pin directions from LEF, for the netlist checks."""
import collections
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.#=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")

FLOP = re.compile(r"^S?DFF|^SDF")
CLOCK_GATE = re.compile(r"^ICG")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared name, most significant first."""
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def constant_bits(text):
    size, value = text.lower().split("'")
    base = value.lstrip("s")[0]
    digits = value.lstrip("s")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else f"{int(d, 16):04b}" for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d == "x" else "zzz" if d == "z" else f"{int(d, 8):03b}" for d in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + b for b in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 8])
            raise SyntaxError(f"expected {expected!r}, found {token!r} near: {context}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.tokens[self.position].isdigit() and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits = bits + self.expression(module)
            self.take("}")
            return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{token}[{i}]" for i in range(first, second + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)


def read_netlist(path):
    """Modules of a netlist by name. Pin connections are lists of bit nets, most significant first."""
    text = COMMENT.sub(" ", open(path).read())
    parser = Parser(TOKEN.findall(text))
    modules = {}
    module = None
    pending = []
    while parser.peek() is not None:
        token = parser.take()
        if token == "module":
            module = Module(parser.take())
            modules[module.name] = module
            if parser.peek() == "(":
                parser.take("(")
                while parser.peek() != ")":
                    name = parser.take()
                    if name in DECLARATIONS:
                        continue
                    if name != ",":
                        module.port_order.append(name)
                parser.take(")")
            parser.take(";")
            pending = []
        elif token == "endmodule":
            for master, name, connections in pending:
                pins = {pin: parser_bits(module, bits) for pin, bits in connections}
                module.instances.append(Instance(master, name, pins))
            module = None
        elif token in DECLARATIONS:
            span = parser.range_() if parser.peek() == "[" else None
            while True:
                name = parser.take()
                if span is not None:
                    module.ranges[name] = span
                if token in ("input", "output", "inout"):
                    module.directions[name] = token
                if parser.take() == ";":
                    break
        elif token == "assign":
            left = parser.expression(module)
            parser.take("=")
            right = parser.expression(module)
            parser.take(";")
            module.assigns.extend(zip(left, right))
        elif token in ("timescale", "`timescale"):
            parser.skip_statement()
        else:
            master = token
            if parser.peek() == "#":
                parser.take("#")
                depth = 0
                while True:
                    item = parser.take()
                    depth += item == "("
                    depth -= item == ")"
                    if depth == 0:
                        break
            name = parser.take()
            parser.take("(")
            connections = []
            while parser.peek() != ")":
                if parser.peek() == ",":
                    parser.take(",")
                    continue
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                # names are resolved at endmodule, once every declaration is known
                start = parser.position
                depth = 1
                while depth:
                    item = parser.take()
                    depth += item == "("
                    depth -= item == ")"
                connections.append((pin, parser.tokens[start:parser.position - 1]))
            parser.take(")")
            parser.take(";")
            pending.append((master, name, connections))
    return modules


def parser_bits(module, tokens):
    if not tokens:
        return []
    parser = Parser(tokens + [";"])
    return parser.expression(module)


def read_lef_directions(paths):
    """Pin directions of every macro in the LEF files: {master: {pin base name: direction}}."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1].split("[")[0]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


class Design:
    """A module with the directions of its instances' pins, and its nets' drivers and loads, bit by bit."""

    def __init__(self, module, directions):
        self.module = module
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        self.unknown = set()
        for index, instance in enumerate(module.instances):
            pins = directions.get(instance.master)
            if pins is None:
                self.unknown.add(instance.master)
                continue
            inputs = self.inputs[index] = []
            outputs = self.outputs[index] = []
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                width = len(bits)
                for offset, net in enumerate(bits):
                    pin_bit = f"{pin}[{width - 1 - offset}]" if vector_pin(pins, pin) else pin
                    if direction == "output":
                        self.drivers[net] = (index, pin_bit)
                        outputs.append((pin_bit, net))
                    elif direction == "input":
                        self.loads[net].append((index, pin_bit))
                        inputs.append((pin_bit, net))
        for left, right in module.assigns:
            self.drivers[left] = (None, right)
            self.loads[right].append((None, left))

    def instance(self, index):
        return self.module.instances[index]


def vector_pin(pins, pin):
    return pins.get(pin + "#vector", False)


def module_directions(module):
    """Pin directions of a module used as a block, vector ports marked as such."""
    pins = {}
    for name in module.port_order:
        pins[name] = module.directions[name]
        if name in module.ranges:
            pins[name + "#vector"] = True
    return pins


def lef_vectors(directions, lef_paths):
    """Marks the LEF pins written as buses, so that a one-bit bus keeps its index."""
    for path in lef_paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and master in directions and "[" in words[1]:
                directions[master][words[1].split("[")[0] + "#vector"] = True
    return directions


def pin_base(pin_bit):
    return pin_bit.split("[")[0]


def is_flop(master):
    return bool(FLOP.match(master))


def is_clock_gate(master):
    return bool(CLOCK_GATE.match(master))
