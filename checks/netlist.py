"""Structural Verilog and Liberty readers for the checks."""

import re
from pathlib import Path


class ReadError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state_functions = {}
        self.three_state = set()
        self.storage = None
        self.storage_names = []
        self.storage_attributes = {}
        self.clock_gate = None
        self.address_width = None
        self.word_width = None

    @property
    def clocked_on(self):
        if self.storage != "ff":
            return None
        return self.storage_attributes.get("clocked_on", "")

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
STORAGE = ("ff", "ff_bank", "latch", "latch_bank")


def read_liberty(path):
    """Cells with pin directions and functions, their flip-flop or latch, and memory sizes."""
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: no such Liberty file")
    cells = {}
    stack = []
    cell = None
    pin = None
    with open(path) as lines:
        for line in lines:
            opens = line.count("{")
            closes = line.count("}")
            group = GROUP.match(line) if opens else None
            if group:
                kind = group.group(1)
                names = [name.strip().strip('"') for name in group.group(2).split(",")]
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(names[0])
                    cells[names[0]] = cell
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                    pin = names[0]
                elif cell is not None and kind in STORAGE and len(stack) == 3:
                    cell.storage = kind.split("_")[0]
                    cell.storage_names = names
                opens -= 1
            elif cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    depth = len(stack)
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell.clock_gate = value
                    elif depth == 3 and stack[-1] == "memory" and key == "address_width":
                        cell.address_width = int(value)
                    elif depth == 3 and stack[-1] == "memory" and key == "word_width":
                        cell.word_width = int(value)
                    elif depth == 3 and stack[-1] in STORAGE:
                        cell.storage_attributes[key] = value
                    elif depth == 3 and pin is not None and key == "direction":
                        cell.pins[pin] = value
                    elif depth == 3 and pin is not None and key == "function":
                        cell.functions[pin] = value
                    elif depth == 3 and pin is not None and key == "state_function":
                        cell.state_functions[pin] = value
                    elif depth == 3 and pin is not None and key == "three_state":
                        cell.three_state.add(pin)
            for _ in range(opens):
                stack.append("?")
            for _ in range(closes):
                if not stack:
                    raise ReadError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
                if kind == "cell" and len(stack) == 1:
                    cell = None
    if stack:
        raise ReadError(f"{path}: {len(stack)} groups left open")
    if not cells:
        raise ReadError(f"{path}: no cells")
    return cells


# structural Verilog

TOKEN = re.compile(
    r"""(\\\S+)                                   # escaped identifier
      | ([A-Za-z_][A-Za-z0-9_$]*)                 # identifier
      | (\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)  # sized constant
      | (\d+)                                     # decimal
      | ("(?:[^"\\]|\\.)*")                       # string
      | ([()\[\]{}:;,.=\#])                       # punctuation
      | (\S)                                      # anything else
    """,
    re.X,
)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastindex
        value = match.group(kind)
        if kind == 7:
            raise ReadError(f"unexpected character {value!r}")
        if kind == 1:
            value = value[1:]
            kind = 2
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    """Bits of a sized or decimal constant, most significant first."""
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(int(size or 32) - 1, -1, -1)]
        return bits
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend([digit.replace("?", "z")] * width)
        else:
            bits.extend(format(int(digit, 16), f"0{width}b"))
    size = int(size) if size else len(bits)
    if len(bits) < size:
        bits = ["0"] * (size - len(bits)) + bits
    return bits[len(bits) - size:]


class Instance:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.connections = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name not in self.ranges:
            raise ReadError(f"module {self.name}: {name} is not declared")
        bounds = self.ranges[name]
        if bounds is None:
            return [(name, None)]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (0, None)

    def take(self, expected=None):
        token = self.peek()
        if token[1] is None:
            raise ReadError(f"{self.source}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise ReadError(f"{self.source}: expected {expected!r} near token {self.position}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def number(self):
        kind, value = self.peek()
        if kind == 4:
            self.position += 1
            return int(value)
        if kind == 6 and value == "-":
            self.position += 1
            return -self.number()
        raise ReadError(f"{self.source}: expected a number, found {value!r}")

    def bounds(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[1] is not None:
            word = self.take()
            if word != "module":
                raise ReadError(f"{self.source}: expected module, found {word!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            raise ReadError(f"{self.source}: module {module.name} has parameters, which a netlist should not")
        if self.peek()[1] == "(":
            self.take("(")
            direction = bounds = None
            while self.peek()[1] != ")":
                word = self.take()
                if word == ",":
                    continue
                if word in ("input", "output", "inout"):
                    direction, bounds = word, None
                    if self.peek()[1] in ("wire", "logic", "reg"):
                        self.take()
                    if self.peek()[1] == "[":
                        bounds = self.bounds()
                    word = self.take()
                if direction is not None:
                    module.directions[word] = direction
                    module.ranges[word] = bounds
                module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif self.peek()[0] == 2:
                self.instance(module)
            else:
                raise ReadError(f"{self.source}: module {module.name}: cannot read statement starting {word!r}")

    def declaration(self, module):
        kind = self.take()
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            bounds = self.bounds()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                module.ranges[name] = bounds
            elif name not in module.ranges or bounds is not None:
                module.ranges[name] = bounds
            if kind in ("supply0", "supply1"):
                module.assigns.append(([(name, None)], ["0" if kind == "supply0" else "1"]))
            if self.peek()[1] == "=":
                raise ReadError(f"{self.source}: net declaration with an assignment in {module.name}")
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise ReadError(f"{self.source}: module {module.name}: cannot read declaration of {name}")

    def assign(self, module):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        module.assigns.append((left, right))

    def instance(self, module):
        kind = self.take()
        if self.peek()[1] == "#":
            raise ReadError(f"{self.source}: instance of {kind} in {module.name} has parameters")
        instance = Instance(kind, self.take())
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise ReadError(f"{self.source}: instance {instance.name} connects by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            expression = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            instance.connections[pin] = expression
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self):
        """Bits of an expression, most significant first; a bit is (net, index) or a constant character."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                word = self.take()
                if word == "}":
                    return bits
                if word != ",":
                    raise ReadError(f"{self.source}: cannot read concatenation near {word!r}")
        if kind in (3, 4):
            self.take()
            return constant_bits(value)
        if kind == 2:
            name = self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = self.number()
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = self.number()
                    self.take("]")
                    step = -1 if msb >= lsb else 1
                    return [(name, index) for index in range(msb, lsb + step, step)]
                self.take("]")
                return [(name, msb)]
            return [("?" + name, None)]
        raise ReadError(f"{self.source}: cannot read expression starting {value!r}")


def read_verilog(path):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: no such netlist")
    modules = Parser(tokenize(path.read_text()), str(path)).modules()
    if not modules:
        raise ReadError(f"{path}: no module")
    for module in modules.values():
        resolve(module)
    return modules


def resolve(module):
    """Widen whole-net references, which need the declarations that may follow them."""

    def widen(bits):
        result = []
        for bit in bits:
            if isinstance(bit, tuple) and bit[0].startswith("?"):
                result.extend(module.bits_of(bit[0][1:]))
            else:
                result.append(bit)
        return result

    for instance in module.instances:
        for pin, bits in instance.connections.items():
            instance.connections[pin] = widen(bits)
    module.assigns = [(widen(left), widen(right)) for left, right in module.assigns]


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise ReadError(f"no module {name} in the netlist")
        return modules[name]
    used = {instance.kind for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise ReadError(f"cannot tell the top module among {sorted(m.name for m in tops)}")
    return tops[0]


def leaf_counts(modules, top):
    """Cell instances below top, by type, through any hierarchy."""
    counts = {}
    names = {}

    def walk(module, prefix, seen):
        if module.name in seen:
            raise ReadError(f"module {module.name} instantiates itself")
        for instance in module.instances:
            path = prefix + instance.name
            child = modules.get(instance.kind)
            if child is None:
                counts[instance.kind] = counts.get(instance.kind, 0) + 1
                names.setdefault(instance.kind, []).append(path)
            else:
                walk(child, path + "/", seen | {module.name})

    walk(top, "", set())
    return counts, names


class Connectivity:
    """Bit-level drivers and loads of a flat module, with assign aliases merged."""

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise ReadError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            for target, source in zip(left, right):
                self.union(target, source)
        self.drivers = {}
        self.loads = {}
        for instance in module.instances:
            cell = cells.get(instance.kind)
            if cell is None:
                continue
            for pin, bits in instance.connections.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise ReadError(f"{instance.name}: {instance.kind} has no pin {pin}")
                for offset, bit in enumerate(bits):
                    net = self.find(bit)
                    index = len(bits) - 1 - offset if len(bits) > 1 else None
                    entry = (instance, pin, index)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(entry)
                    else:
                        self.loads.setdefault(net, []).append(entry)
        for name, direction in module.directions.items():
            for bit in module.bits_of(name):
                net = self.find(bit)
                entry = (None, name, bit[1])
                if direction == "input":
                    self.drivers.setdefault(net, []).append(entry)
                else:
                    self.loads.setdefault(net, []).append(entry)

    def find(self, bit):
        if isinstance(bit, str):
            return bit
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit in self.parent and self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # a constant is always the root, so a tied net reads as its value
        if isinstance(first, str):
            first, second = second, first
        if isinstance(first, str):
            if first != second:
                raise ReadError(f"constants {first} and {second} tied together")
            return
        self.parent[first] = second

    def net_of(self, instance, pin):
        bits = instance.connections.get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise ReadError(f"{instance.name}.{pin} is a bus")
        return self.find(bits[0])
