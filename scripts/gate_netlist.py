# ---------------------------------------------------------------
# gate_netlist.py  Netlist reader and cell models for gate checks
# ---------------------------------------------------------------

import glob
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", os.path.join(FLOW_HOME, "platforms", "asap7"))
THRESHOLDS = ("L", "R", "SL")
CONST0 = "1'b0"
CONST1 = "1'b1"


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------
# LEF pin directions
# ---------------------------------------------------------------

def lef_files():
    names = os.environ.get("SC_LEF", "").split() + os.environ.get("MACRO_LEF", "").split()
    if not names:
        names = sorted(glob.glob(os.path.join(PLATFORM_DIR, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        names.append(os.path.join(PLATFORM_DIR, "lef", "fakeram_256x128.lef"))
    missing = [name for name in names if not os.path.isfile(name)]
    if missing:
        raise NetlistError("LEF file not found: " + " ".join(missing))
    return names


def read_lef_pins(paths):
    """Return {cell: {"pins": {pin: direction}, "class": text}}."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    cells[cell] = {"pins": {}, "class": "", "power": set(), "size": (0.0, 0.0)}
                elif cell and words[0] == "CLASS" and pin is None:
                    cells[cell]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif cell and words[0] == "SIZE" and pin is None:
                    cells[cell]["size"] = (float(words[1]), float(words[3]))
                elif cell and words[0] == "PIN":
                    pin = words[1]
                    cells[cell]["pins"][pin] = "INPUT"
                elif cell and pin and words[0] == "DIRECTION":
                    cells[cell]["pins"][pin] = words[1].rstrip(";")
                    cells[cell]["pins"][pin.split("[")[0]] = words[1].rstrip(";")
                elif cell and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    cells[cell]["power"].add(pin)
                elif cell and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell:
                        cell = None
    return cells


# ---------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<const>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<space>\s+)
  | (?P<attr>\(\*.*?\*\))
  | (?P<punct>[()\[\]{},;:.=#])
""", re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unreadable text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("comment", "space", "attr"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:]
    if base == "d":
        value = bin(int(digits))[2:]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        value = ""
        for digit in digits:
            if digit in "xXzZ?":
                value += digit.lower() * per_digit
            else:
                value += bin(int(digit, 16))[2:].zfill(per_digit)
    width = int(size) if size else len(value)
    value = value.zfill(width)[-width:]
    bits = []
    for bit in value:
        if bit == "1":
            bits.append(CONST1)
        elif bit == "0":
            bits.append(CONST0)
        else:
            bits.append("1'bx")
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> direction
        self.ranges = {}         # name -> (msb, lsb)
        self.assigns = []        # (lhs bits, rhs bits)
        self.instances = {}      # name -> (cell, {pin: bits})

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"expected {value!r}, found {token[1]!r} (token {self.position})")
        self.position += 1
        return token

    def skip_to(self, value):
        while self.peek()[1] != value:
            if self.peek()[0] == "end":
                raise NetlistError(f"missing {value!r}")
            self.position += 1
        self.position += 1

    def range_(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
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
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return constant_bits("32'd" + value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                first = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    last = int(self.take()[1])
                    self.take("]")
                    step = -1 if first >= last else 1
                    return [f"{value}[{index}]" for index in range(first, last + step, step)]
                self.take("]")
                return [f"{value}[{first}]"]
            return module.bits(value)
        raise NetlistError(f"unexpected {value!r} in an expression")

    def declaration(self, module, keyword):
        if self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        span = self.range_() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if span:
                module.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                module.ports[name] = keyword
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.skip_to(";")
            return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"instance {name}: connections by position are not read")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            raise NetlistError(f"module {module.name} has parameters; a flat netlist is expected")
        self.skip_to(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if value in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                if len(lhs) != len(rhs):
                    rhs = (rhs + [CONST0] * len(lhs))[:len(lhs)] if len(rhs) < len(lhs) else rhs[-len(lhs):]
                module.assigns.append((lhs, rhs))
            elif kind == "name":
                self.take()
                self.instance(module, value)
            else:
                raise NetlistError(f"module {module.name}: unexpected {value!r}")


def read_netlist(path, top):
    with open(path) as source:
        tokens = tokenize(source.read())
    parser = Parser(tokens)
    modules = {}
    while parser.peek()[0] != "end":
        if parser.peek()[1] == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    if top not in modules:
        raise NetlistError(f"{path} holds no module {top}")
    module = modules[top]
    inner = sorted({cell for cell, _ in module.instances.values() if cell in modules})
    if inner:
        raise NetlistError(f"{path} is hierarchical ({', '.join(inner[:5])}); a flat netlist is expected")
    return module


class Connectivity:
    """Nets of a flat module, with their drivers and loads."""

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.parent = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.union(left, right)
        self.driver = {}
        self.loads = {}
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.add_driver(bit, ("port", bit, None))
                else:
                    self.loads.setdefault(self.find(bit), []).append(("port", bit, None))
        for name, (cell, pins) in module.instances.items():
            if cell not in cells:
                raise NetlistError(f"instance {name} is of cell {cell}, which no LEF describes")
            directions = cells[cell]["pins"]
            for pin, bits in pins.items():
                if pin not in directions:
                    raise NetlistError(f"instance {name}: cell {cell} has no pin {pin}")
                if pin in cells[cell]["power"]:
                    continue
                for index, bit in enumerate(reversed(bits)):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if directions[pin] == "OUTPUT":
                        self.add_driver(bit, ("cell", name, label))
                    else:
                        self.loads.setdefault(self.find(bit), []).append(("cell", name, label))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[bit] = root
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        if right.startswith("1'b"):
            left, right = right, left
        self.parent[right] = left

    def add_driver(self, bit, source):
        root = self.find(bit)
        if root.startswith("1'b"):
            raise NetlistError(f"net {bit} is tied to {root} and also driven by {source[1]}")
        if root in self.driver and self.driver[root] != source:
            raise NetlistError(f"net {bit} has two drivers: {self.driver[root][1]} and {source[1]}")
        self.driver[root] = source

    def driver_of(self, bit):
        root = self.find(bit)
        if root.startswith("1'b"):
            return ("const", root, None)
        return self.driver.get(root, ("none", root, None))

    def pin_net(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin)
        if not bits:
            return None
        return bits[0]


# ---------------------------------------------------------------
# Cell models for four-state simulation
# ---------------------------------------------------------------

MODEL_SETS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)


def write_cell_models(folder, used_cells, cells):
    """Write run-time copies of the kit's models for every threshold voltage flavour."""
    stdcell = os.path.join(PLATFORM_DIR, "verilog", "stdcell")
    sources = []
    for group in MODEL_SETS:
        found = sorted(glob.glob(os.path.join(stdcell, f"asap7sc7p5t_{group}_RVT_*.v")))
        if not found:
            raise NetlistError(f"no {group} cell model in {stdcell}")
        sources.append(found[-1])
    sources.append(os.path.join(stdcell, "empty.v"))
    os.makedirs(folder, exist_ok=True)

    # Primitives go first and once, because unnamed instances of a primitive
    # only parse after its definition and the kit's files repeat them.
    texts = []
    primitives = {}
    for source in sources:
        with open(source) as model:
            text = model.read()
        for block in PRIMITIVE.findall(text):
            primitives.setdefault(block.split()[1], block)
        texts.append(PRIMITIVE.sub("", text))
    written = [os.path.join(folder, "primitives.v")]
    with open(written[0], "w") as out:
        out.write("`timescale 1ns/10ps\n" + "".join(primitives.values()))

    defined = set()
    for flavour in THRESHOLDS:
        path = os.path.join(folder, f"cells_{flavour}.v")
        with open(path, "w") as out:
            for text in texts:
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
                out.write(text + "\n")
        written.append(path)

    # Physical-only cells without a model get an empty module.
    extra = []
    for cell in sorted(used_cells - defined):
        info = cells.get(cell)
        signal_pins = [pin for pin in info["pins"] if pin not in info["power"]] if info else None
        if info is None or signal_pins:
            continue
        extra.append(f"module {cell};\nendmodule\n")
        defined.add(cell)
    if extra:
        path = os.path.join(folder, "cells_physical.v")
        with open(path, "w") as out:
            out.write("".join(extra))
        written.append(path)
    return written, defined
