#!/usr/bin/env python3
# ---------------------------------------------------------------
# pixel_reset_check.py  Pixel reset reaches clk_core only registered
# ---------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys
from collections import deque

RESET_PORT = "rst_pix_n"
CLOCK_PORTS = ("clk_core", "clk_pix")
SCAN_PORTS = ("scan_mode", "scan_en")
CORE_CLOCK = "clk_core"
PIXEL_CLOCK = "clk_pix"


class CheckError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def names_in(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression))


# ---------------------------------------------------------------
# Liberty cells
# ---------------------------------------------------------------

LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_TABLE = re.compile(r"\b(?:values|index_[123])\s*\([^)]*\)\s*;")
LIBERTY_STATEMENT = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;"{}]*?)\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}      # pin or bus -> input/output/...
        self.bus_type = {}       # bus -> type name
        self.function = {}       # output pin -> expression
        self.clock_flag = set()  # pins with clock : true
        self.gate_clock = set()  # clock_gate_clock_pin
        self.sequence = None     # ff or latch group attributes
        self.sequence_kind = None
        self.gating = False
        self.statetable = False
        self.bits = {}           # bus -> bit indices, left to right

    def finish(self, types):
        for bus, type_name in self.bus_type.items():
            if type_name not in types:
                raise CheckError(f"cell {self.name}: bus {bus} has unknown type {type_name}")
            first, last = types[type_name]
            step = -1 if first >= last else 1
            self.bits[bus] = list(range(first, last + step, step))

        self.inputs = {pin for pin, way in self.direction.items() if way == "input"}
        self.outputs = {pin for pin, way in self.direction.items() if way == "output"}
        self.clocks = set()
        self.asynchronous = set()

        # Kind from the cell's own groups
        if self.sequence_kind == "ff":
            self.kind = "flop"
            self.clocks = names_in(self.sequence.get("clocked_on", ""))
        elif self.sequence_kind == "latch":
            self.kind = "latch"
            self.clocks = names_in(self.sequence.get("enable", ""))
        elif self.gating:
            self.kind = "clock gate"
            self.clocks = set(self.gate_clock)
        elif self.clock_flag:
            self.kind = "macro"
            self.clocks = set(self.clock_flag)
        elif self.statetable:
            self.kind = "unknown"
        else:
            self.kind = "logic"
        if self.sequence:
            self.asynchronous = names_in(self.sequence.get("clear", "") + " " + self.sequence.get("preset", ""))

        # Buffers, inverters and ties
        self.follower = None
        self.constant = False
        if self.kind == "logic" and len(self.outputs) == 1:
            output = next(iter(self.outputs))
            used = names_in(self.function.get(output, ""))
            if len(self.inputs) == 1 and used == self.inputs:
                self.follower = next(iter(self.inputs))
            if not self.inputs and self.function.get(output, "").strip('" ') in ("0", "1"):
                self.constant = True

    def role(self, pin):
        base = pin.split("[")[0]
        way = self.direction.get(base)
        if way not in ("input", "output"):
            raise CheckError(f"cell {self.name}: pin {pin} is {way or 'not described'}")
        if way == "output":
            return "output"
        if base in self.clocks:
            return "clock"
        if base in self.asynchronous:
            return "asynchronous"
        return "data"


def read_liberty(paths):
    cells = {}
    types = {}
    for path in paths:
        text = LIBERTY_TABLE.sub(" ", LIBERTY_COMMENT.sub(" ", read_text(path)))
        stack = []
        cell = None
        for match in LIBERTY_STATEMENT.finditer(text):
            group, argument, close, key, value = match.groups()

            # Groups
            if group:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                if group == "cell" and len(stack) == 2:
                    cell = Cell(argument)
                    cells[argument] = cell
                elif group == "type":
                    types[argument] = [0, 0]
                elif cell and group in ("ff", "latch") and len(stack) == 3:
                    cell.sequence_kind = group
                    cell.sequence = {}
                elif cell and group == "statetable" and len(stack) == 3:
                    cell.statetable = True
                continue
            if close:
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                stack.pop()
                if len(stack) < 2:
                    cell = None
                continue

            # Attributes
            if not stack:
                continue
            value = value.strip('"').strip()
            owner, name = stack[-1]
            if owner == "type" and key in ("bit_from", "bit_to"):
                types[name][0 if key == "bit_from" else 1] = int(value)
            if not cell:
                continue
            if owner == "cell" and key == "clock_gating_integrated_cell":
                cell.gating = True
            elif owner in ("pin", "bus") and len(stack) == 3:
                for pin in name.replace('"', "").split(","):
                    pin = pin.strip()
                    if key == "direction":
                        cell.direction[pin] = value
                    elif key == "function":
                        cell.function[pin] = value
                    elif key == "bus_type":
                        cell.bus_type[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clock_flag.add(pin)
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell.gate_clock.add(pin)
            elif owner in ("ff", "latch") and len(stack) == 3:
                cell.sequence[key] = value
        if stack:
            raise CheckError(f"{path}: unbalanced braces")

    for cell in cells.values():
        cell.finish(types)
    return cells


# ---------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<space>\s+)
  | (?P<mark>[()\[\]{},;:.=])
""", re.S | re.X)


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "")
    if base == "d":
        value = bin(int(digits))[2:]
    else:
        per_digit = 1 if base == "b" else 4
        value = "".join(digit * per_digit if digit in "xXzZ" else bin(int(digit, 16))[2:].zfill(per_digit)
                        for digit in digits)
    width = int(size) if size else len(value)
    return [f"1'b{bit.lower()}" for bit in value.zfill(width)[-width:]]


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.tokens = []
        text = read_text(path)
        position = 0
        while position < len(text):
            match = VERILOG_TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
            position = match.end()
            if match.lastgroup in ("comment", "attribute", "space"):
                continue
            value = match.group()
            if match.lastgroup == "escaped":
                value = value[1:]
            self.tokens.append((match.lastgroup, value, match.start()))
        self.text = text
        self.position = 0
        self.ports = {}
        self.ranges = {}
        self.assigns = []
        self.instances = {}
        modules = []
        while self.peek() is not None:
            modules.append(self.module())
        if modules != [top]:
            raise CheckError(f"{path}: modules {', '.join(modules) or 'none'}; one flat module {top} is expected")

    def where(self):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def kind(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else "end"

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: ends inside a statement")
        kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            raise CheckError(f"{self.where()}: unparsed statement near {value!r}, {expected!r} expected")
        self.position += 1
        return value

    def name(self):
        kind, value, _ = self.tokens[self.position] if self.position < len(self.tokens) else ("end", "", 0)
        if kind not in ("name", "escaped"):
            raise CheckError(f"{self.where()}: unparsed statement near {value!r}, a name expected")
        self.position += 1
        return value

    def bits(self, name):
        if name in self.ranges:
            first, last = self.ranges[name]
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [name]

    def span(self):
        self.take("[")
        first = int(self.take())
        self.take(":")
        last = int(self.take())
        self.take("]")
        return first, last

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            if self.kind() == "number":
                count = int(self.take())
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if self.kind() == "constant":
            return constant_bits(self.take())
        name = self.name()
        if self.peek() != "[":
            return self.bits(name)
        self.take("[")
        first = int(self.take())
        if self.peek() == "]":
            self.take("]")
            return [f"{name}[{first}]"]
        self.take(":")
        last = int(self.take())
        self.take("]")
        step = -1 if first >= last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def module(self):
        self.take("module")
        module_name = self.name()
        self.take("(")
        while self.peek() != ")":
            self.name()
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()

            # Declarations
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                span = self.span() if self.peek() == "[" else None
                while True:
                    name = self.name()
                    if span:
                        self.ranges[name] = span
                    if keyword != "wire":
                        self.ports[name] = keyword
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")

            # Continuous assignments
            elif keyword == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.assigns += list(zip(left, right))

            # Cell instances
            else:
                cell = self.name()
                instance = self.name()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression()
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances[instance] = (cell, pins)
        self.take("endmodule")
        return module_name


# ---------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for left, right in netlist.assigns:
            self.join(left, right)
        self.driver = {}
        self.loads = {}
        self.pins = {}           # instance -> {pin label: net}
        self.model = {}          # instance -> Cell
        self.physical = 0

        # Ports
        for port, way in netlist.ports.items():
            if way == "inout":
                raise CheckError(f"port {port} is inout")
            for bit in netlist.bits(port):
                if way == "input":
                    self.drive(bit, ("port", bit))

        # Cell pins
        for instance, (cell_name, connections) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                if any(connections.values()):
                    raise CheckError(f"instance {instance}: cell {cell_name} is in no Liberty file")
                self.physical += 1
                continue
            if cell.kind == "unknown":
                raise CheckError(f"instance {instance}: cell {cell_name} has a state table of no known kind")
            self.model[instance] = cell
            labels = {}
            for pin, bits in connections.items():
                indices = cell.bits.get(pin, [None])
                if pin not in cell.direction or (bits and len(bits) != len(indices)):
                    raise CheckError(f"instance {instance}: pin {pin} does not fit cell {cell_name}")
                for index, bit in zip(indices, bits):
                    label = pin if index is None else f"{pin}[{index}]"
                    net = self.find(bit)
                    labels[label] = net
                    if cell.role(label) == "output":
                        self.drive(net, ("pin", instance, label))
                    else:
                        self.loads.setdefault(net, []).append((instance, label))
            self.pins[instance] = labels

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[bit] = root
        return root

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.parent[right] = left

    def drive(self, bit, source):
        net = self.find(bit)
        if net.startswith("1'b") or self.driver.get(net, source) != source:
            raise CheckError(f"net {bit} has two drivers")
        self.driver[net] = source

    def outputs(self, instance):
        cell = self.model[instance]
        return [net for label, net in self.pins[instance].items() if cell.role(label) == "output"]

    def inputs(self, instance, roles):
        cell = self.model[instance]
        return [(label, net) for label, net in self.pins[instance].items() if cell.role(label) in roles]

    # Clock domain of a sequential cell
    def domain(self, instance):
        found = set()
        for label, net in self.inputs(instance, ("clock",)):
            for _ in range(10000):
                source = self.driver.get(net)
                if source and source[0] == "port" and source[1] in CLOCK_PORTS:
                    found.add(source[1])
                    break
                cell = self.model[source[1]] if source and source[0] == "pin" else None
                if cell and cell.follower:
                    net = self.pins[source[1]].get(cell.follower)
                elif cell and cell.kind == "clock gate":
                    net = next(iter(dict(self.inputs(source[1], ("clock",))).values()), None)
                else:
                    raise CheckError(f"clock pin {label} of {instance} traces to {describe(source, net)}")
                if net is None:
                    raise CheckError(f"clock pin {label} of {instance} traces to an open pin of {source[1]}")
        if len(found) != 1:
            raise CheckError(f"{instance} has clocks {sorted(found) or 'none'}")
        return found.pop()

    # Ports, constants and register outputs behind a net
    def cone(self, net):
        leaves = set()
        seen = {net}
        stack = [net]
        while stack:
            net = stack.pop()
            source = self.driver.get(net)
            if net.startswith("1'b"):
                leaves.add(("constant", net))
            elif source is None:
                leaves.add(("undriven", net))
            elif source[0] == "port":
                leaves.add(source)
            elif self.model[source[1]].kind != "logic":
                leaves.add(("cell", source[1]))
            elif self.model[source[1]].constant:
                leaves.add(("constant", source[1]))
            else:
                for _, upstream in self.inputs(source[1], ("data",)):
                    if upstream not in seen:
                        seen.add(upstream)
                        stack.append(upstream)
        return leaves

    # Pins reached from the reset port
    def reach(self, port_net, synchronizers):
        reached = []
        seen = {port_net}
        queue = deque([port_net])
        while queue:
            net = queue.popleft()
            for instance, label in self.loads.get(net, ()):
                cell = self.model[instance]
                role = cell.role(label)
                follow = cell.kind == "logic" or (role == "asynchronous" and instance in synchronizers)
                if cell.kind != "logic":
                    reached.append((instance, label, role))
                if follow:
                    for downstream in self.outputs(instance):
                        if downstream not in seen:
                            seen.add(downstream)
                            queue.append(downstream)
        return reached


def describe(source, net):
    if source is None:
        return f"undriven net {net}"
    if source[0] == "port":
        return f"port {source[1]}"
    return f"{source[1]}/{source[2]}"


def leaf_text(leaf):
    kind, name = leaf
    return {"port": f"port {name}", "cell": name, "undriven": f"undriven net {name}"}.get(kind, name)


# ---------------------------------------------------------------
# Check
# ---------------------------------------------------------------

def check(design):
    if design.netlist.ports.get(RESET_PORT) != "input":
        raise CheckError(f"no input port {RESET_PORT}")
    port_net = design.find(RESET_PORT)

    # A synchronizer flop is cleared or set by the reset and holds only
    # constants and earlier stages behind its data pins.
    synchronizers = set()
    while True:
        added = set()
        for instance, label, role in design.reach(port_net, synchronizers):
            if role != "asynchronous" or instance in synchronizers or design.model[instance].kind != "flop":
                continue
            leaves = set()
            for _, net in design.inputs(instance, ("data",)):
                leaves |= design.cone(net)
            if all(kind == "constant" or (kind == "cell" and name in synchronizers) for kind, name in leaves):
                added.add(instance)
        if not added:
            break
        synchronizers |= added

    # Endpoints by kind and clock
    registers = []
    asynchronous = []
    pixel = []
    staged = []
    violations = []
    for instance, label, role in sorted(set(design.reach(port_net, synchronizers))):
        cell = design.model[instance]
        endpoint = f"{instance}/{label}"
        domain = design.domain(instance)
        if role == "clock":
            violations.append(f"{endpoint} {domain}: the reset reaches a clock pin of a {cell.kind}")
        elif role == "asynchronous" and domain == CORE_CLOCK and instance not in synchronizers:
            violations.append(f"{endpoint} {domain}: asynchronous pin of a {cell.kind} outside the synchronizer")
        elif role == "asynchronous":
            asynchronous.append(f"{endpoint} {domain}")
        elif instance in synchronizers:
            staged.append(f"{endpoint} {domain}")
        elif domain == PIXEL_CLOCK:
            pixel.append(f"{endpoint} {domain}")
        # Scan pins (SE, SI) of a scan flop count as other logic
        elif cell.kind != "flop" or label != "D":
            violations.append(f"{endpoint} {domain}: {cell.kind} pin {label} on {CORE_CLOCK}")
        else:
            tied = set()
            for _, net in design.inputs(instance, ("asynchronous",)):
                tied |= design.cone(net)
            foreign = {leaf for leaf in design.cone(design.pins[instance][label])
                       if not (leaf[0] == "constant"
                               or (leaf[0] == "port" and leaf[1] in (RESET_PORT,) + SCAN_PORTS)
                               or (leaf[0] == "cell" and leaf[1] in synchronizers
                                   and design.domain(leaf[1]) == CORE_CLOCK))}
            foreign |= {leaf for leaf in tied if leaf[0] != "constant"}
            if foreign:
                listed = sorted(leaf_text(leaf) for leaf in foreign)
                more = f" and {len(listed) - 4} more" if len(listed) > 4 else ""
                violations.append(f"{endpoint} {domain}: D cone also holds {', '.join(listed[:4])}{more}")
            else:
                registers.append(f"{endpoint} {domain}")

    # Report
    for title, lines in (("synchronizer", staged), ("asynchronous", asynchronous), ("pixel", pixel),
                         ("register", registers), ("VIOLATION", violations)):
        for line in lines:
            print(f"{title:<13} {line}")
    counts = (f"{len(registers)} registers in front, {len(asynchronous)} asynchronous pins, "
              f"{len(pixel)} pixel-domain endpoints")
    if violations:
        return f"FAIL ({len(violations)} violations, {counts})"
    if not registers:
        return f"FAIL (no register in front of the core domain, {counts})"
    return f"PASS ({counts})"


def main():
    parser = argparse.ArgumentParser(description="Check that rst_pix_n reaches clk_core logic only through registers.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: LIB_SLOW and MACRO_LIB)")
    parser.add_argument("--top", default="rpu")
    options = parser.parse_args()

    liberty = options.liberty or (os.environ.get("LIB_SLOW", "").split() + os.environ.get("MACRO_LIB", "").split())
    try:
        if not liberty:
            raise CheckError("no Liberty file given and LIB_SLOW is not set")
        cells = read_liberty(liberty)
        netlist = Netlist(options.netlist, options.top)
        design = Design(netlist, cells)
        print(f"netlist {options.netlist}: {len(design.model)} cells, {design.physical} physical-only skipped")
        result = check(design)
    except (CheckError, OSError, EOFError, ValueError, IndexError, KeyError) as error:
        result = f"FAIL (cannot check: {error})"
    print(f"pixel-reset-check: {result}")
    return 0 if result.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
