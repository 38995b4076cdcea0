import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.VERBOSE)

DIRECTIONS = {"input", "output", "inout"}


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"cannot read the netlist near line {line}: {text[position:position + 40]!r}")
    return tokens


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []

    def bits_of(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None)
        return self.tokens[self.index]

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, text = self.take()
        if kind == "escaped":
            return text
        if kind != "name":
            raise NetlistError(f"{self.path}: expected a name, found {text!r}")
        return text

    def integer(self):
        kind, text = self.take()
        if kind != "number" or not text.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found {text!r}")
        return int(text)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
        self.take(";")
        while True:
            kind, text = self.peek()
            if text == "endmodule":
                self.take()
                return module
            if text in DIRECTIONS or text == "wire":
                self.declaration(module)
            elif text == "assign":
                self.assignment(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected {text!r} in module {module.name}")

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        width = self.range()
        while True:
            name = self.identifier()
            if width is not None:
                module.vectors[name] = width
            if kind in DIRECTIONS:
                module.ports[name] = kind
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(";")
            return

    def expression(self, module):
        """Returns the bits of a connection, most significant first."""
        kind, text = self.peek()
        if text == "{":
            self.take()
            bits = []
            while self.peek()[1] != "}":
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(text, self.path)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            lsb = msb
            if self.peek()[1] == ":":
                self.take()
                lsb = self.integer()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits_of(name)

    def assignment(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
        module.aliases.extend(zip(left, right))

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters on an instance of {master} are not read")
        instance = Instance(master, self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def constant_bits(text, path):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhH])([0-9a-fA-F_]+)", text)
    if not match:
        raise NetlistError(f"{path}: constant {text} is not read")
    size, base, digits = match.groups()
    digits = digits.replace("_", "")
    value = int(digits, 2 if base in "bB" else 16)
    width = int(size) if size else len(digits) * (1 if base in "bB" else 4)
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text), path).modules()


def read_lef_directions(paths):
    """Maps each LEF macro to its pins' directions."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return directions


def read_def_masters(path):
    """Counts the masters of the COMPONENTS section of a DEF."""
    counts = {}
    inside = False
    declared = None
    found = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
            elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                counts[words[2]] = counts.get(words[2], 0) + 1
                found += 1
    if declared is None:
        raise NetlistError(f"{path}: no COMPONENTS section")
    if found != declared:
        raise NetlistError(f"{path}: {found} components read, {declared} declared")
    return counts


class Connectivity:
    """Drivers and loads of every bit of one module, with assign aliases merged."""

    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.root(left)] = self.root(right)
        self.drivers = {}
        self.loads = {}
        for port, kind in module.ports.items():
            for bit in module.bits_of(port):
                if kind == "input":
                    self.add_driver(bit, ("port", port, bit))
                else:
                    self.loads.setdefault(self.root(bit), []).append(("port", port, bit))
        for instance in module.instances:
            pins = directions.get(instance.master)
            if pins is None:
                raise NetlistError(f"{module.name}: no pin directions for {instance.master} ({instance.name})")
            for pin, bits in instance.pins.items():
                kind = pins.get(pin)
                if kind is None:
                    raise NetlistError(f"{module.name}: {instance.master} has no pin {pin}")
                for offset, bit in enumerate(bits):
                    end = (instance, pin, offset)
                    if kind == "output":
                        self.add_driver(bit, end)
                    else:
                        self.loads.setdefault(self.root(bit), []).append(end)

    def root(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def add_driver(self, bit, end):
        key = self.root(bit)
        if key in self.drivers and not key.startswith("1'b"):
            raise NetlistError(f"{self.module.name}: net {bit} has two drivers")
        self.drivers[key] = end

    def driver(self, bit):
        return self.drivers.get(self.root(bit))

    def loads_of(self, bit):
        return self.loads.get(self.root(bit), [])


def module_directions(modules):
    """Pin directions of the modules of a netlist, for instances of one level inside another."""
    directions = {}
    for module in modules.values():
        directions[module.name] = dict(module.ports)
    return directions


def port_bit_map(module, port, bits):
    """Pairs a connection's bits with the bit names of the port inside the module."""
    inner = module.bits_of(port)
    if len(inner) != len(bits):
        raise NetlistError(f"{module.name}: port {port} has {len(inner)} bits, connection has {len(bits)}")
    return list(zip(inner, bits))
