#!/usr/bin/env python3
# ---------------------------------------------------------------
# gate_model.py  Clock gates of a reference as load enables
# ---------------------------------------------------------------
# Usage: tools/gate_model.py REFERENCE MODEL CLOCK...
#
# Each clock gate goes, and the registers and macros behind it load on
# its enable, as in tools/b0_equiv.sh. Registers may be clocked only by
# the CLOCK inputs named.
import re
import sys

source, target = sys.argv[1:3]
clocks = set(sys.argv[3:])
gate_cell = "ICGx1_ASAP7_75t_R"
macro_cell = "fakeram_256x128"
statements = open(source).read().split(";\n")


def fail(message):
    sys.exit("gate_model.py: " + source + ": " + message)


def net(token):
    return token.strip()


name = r"(\\\S+ |[A-Za-z_]\w*)"
assign_pattern = re.compile(r"^\s*assign\s+" + name + r"\s*=\s*" + name + r"\s*$", re.S)
wire_pattern = re.compile(r"^\s*wire\s+(?:\[(\d+):0\]\s*)?" + name + r"\s*$")
pin_pattern = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
gate_pattern = re.compile(r"^\s*" + re.escape(gate_cell) + r"\s+" + name + r"\s*\((.*)\)\s*$", re.S)
macro_pattern = re.compile(r"^(\s*)" + re.escape(macro_cell) + r"\s+" + name + r"\s*\((.*)\)\s*$", re.S)
register_pattern = re.compile(r"^(\s*)(\\\$\w+)(\s+#\((.*?)\n\s*\)\s*)" + name + r"\s*\((.*)\)\s*$", re.S)


def pins_of(text):
    return {pin: value.strip() for pin, value in pin_pattern.findall(text)}


# Aliases, widths and gates
alias = {}
widths = {}
gates = {}
for index, statement in enumerate(statements):
    match = assign_pattern.match(statement)
    if match:
        alias[net(match.group(1))] = net(match.group(2))
    match = wire_pattern.match(statement)
    if match:
        widths[net(match.group(2))] = int(match.group(1) or 0) + 1
    match = gate_pattern.match(statement)
    if match:
        pins = pins_of(match.group(2))
        if set(pins) != {"CLK", "ENA", "SE", "GCLK"}:
            fail("clock gate " + match.group(1) + " has the pins " + str(sorted(pins)))
        gates[net(pins["GCLK"])] = dict(pins, statement=index)


def resolve(signal):
    seen = set()
    while signal in alias and signal not in gates:
        if signal in seen:
            fail("the aliases of " + signal + " form a loop")
        seen.add(signal)
        signal = alias[signal]
    return signal


def root_of(signal):
    chain = []
    signal = resolve(signal)
    while signal in gates:
        chain.append(signal)
        signal = resolve(net(gates[signal]["CLK"]))
    return signal, chain


# New cells
wires = []
cells = []
enables = {}


def new_wire(label, width=1):
    wires.append("  wire " + ("[%d:0] " % (width - 1) if width > 1 else "") + label + " ;\n")
    return label + " "


def logic_cell(kind, label, a, b, y):
    cells.append("  \\$%s  #(\n    .A_SIGNED(32'd0),\n    .A_WIDTH(32'd1),\n    .B_SIGNED(32'd0),\n"
                 "    .B_WIDTH(32'd1),\n    .Y_WIDTH(32'd1)\n  ) %s  (\n    .A(%s ),\n    .B(%s ),\n"
                 "    .Y(%s )\n  );\n" % (kind, label, a, b, y))


def mux_cell(label, width, low, high, select, y):
    cells.append("  \\$mux  #(\n    .WIDTH(32'd%d)\n  ) %s  (\n    .A(%s ),\n    .B(%s ),\n"
                 "    .S(%s ),\n    .Y(%s )\n  );\n" % (width, label, low, high, select, y))


def enable_of(clock):
    if clock in enables:
        return enables[clock]
    number = len(enables)
    gate = gates[clock]
    enable = new_wire("\\gate_model.enable_%d" % number)
    logic_cell("or", "\\gate_model.or_%d" % number, gate["ENA"], gate["SE"], enable)
    parent = resolve(net(gate["CLK"]))
    if parent in gates:
        chained = new_wire("\\gate_model.chain_%d" % number)
        logic_cell("and", "\\gate_model.and_%d" % number, enable, enable_of(parent), chained)
        enable = chained
    enables[clock] = enable
    return enable


# Registers behind a gate
roots = {}
registers = 0
for index, statement in enumerate(statements):
    match = register_pattern.match(statement)
    if not match:
        continue
    kind, parameters, instance, body = match.group(2), match.group(4), match.group(5), match.group(6)
    pins = pins_of(body)
    if "CLK" not in pins:
        continue
    root, chain = root_of(net(pins["CLK"]))
    roots[root] = roots.get(root, 0) + 1
    if not chain:
        continue
    if kind not in ("\\$dff", "\\$adff"):
        fail("register " + instance + " of kind " + kind + " is behind a clock gate")
    if "CLK_POLARITY(1'h1)" not in parameters:
        fail("register " + instance + " behind a clock gate takes the falling edge")
    width = re.search(r"\.WIDTH\(32'd(\d+)\)", parameters)
    if width is None:
        fail("register " + instance + " has no width")
    registers += 1
    load = new_wire("\\gate_model.load_%d" % registers, int(width.group(1)))
    mux_cell("\\gate_model.hold_%d" % registers, int(width.group(1)), pins["Q"], pins["D"], enable_of(chain[0]), load)
    body = re.sub(r"\.CLK\((.*?)\)(\s*(?:,|$))", lambda m: ".CLK(" + root + " )" + m.group(2), body, count=1, flags=re.S)
    body = re.sub(r"\.D\((.*?)\)(\s*(?:,|$))", lambda m: ".D(" + load + ")" + m.group(2), body, count=1, flags=re.S)
    statements[index] = match.group(1) + kind + match.group(3) + instance + " (" + body + ")"

# Macros
macros = 0
for index, statement in enumerate(statements):
    match = macro_pattern.match(statement)
    if not match:
        continue
    macros += 1
    instance = match.group(2)
    pins = pins_of(match.group(3))
    if set(pins) != {"clk", "ce_in", "we_in", "addr_in", "wd_in", "rd_out"}:
        fail("macro " + instance + " has the pins " + str(sorted(pins)))
    for pin in ("ce_in", "we_in", "addr_in", "wd_in"):
        if pins[pin] not in widths:
            fail("macro " + instance + " takes more than one net at " + pin)
    root, chain = root_of(net(pins["clk"]))
    roots[root] = roots.get(root, 0) + 1
    select = pins["ce_in"]
    if chain:
        select = new_wire("\\gate_model.ce_%d" % macros)
        logic_cell("and", "\\gate_model.ce_and_%d" % macros, pins["ce_in"], enable_of(chain[0]), select)
    write = new_wire("\\gate_model.we_%d" % macros)
    logic_cell("and", "\\gate_model.we_and_%d" % macros, select, pins["we_in"], write)
    address_width = widths[pins["addr_in"]]
    address = new_wire("\\gate_model.addr_%d" % macros, address_width)
    mux_cell("\\gate_model.addr_mask_%d" % macros, address_width, "%d'h0" % address_width,
             pins["addr_in"], select, address)
    data_width = widths[pins["wd_in"]]
    data = new_wire("\\gate_model.wd_%d" % macros, data_width)
    mux_cell("\\gate_model.wd_mask_%d" % macros, data_width, "%d'h0" % data_width, pins["wd_in"], write, data)
    statements[index] = (match.group(1) + macro_cell + " " + instance + " (\n    .clk(" + root + " ),\n"
                         "    .rd_out(" + pins["rd_out"] + " ),\n    .we_in(" + write + "),\n"
                         "    .ce_in(" + select + " ),\n    .addr_in(" + address + "),\n"
                         "    .wd_in(" + data + ")\n  )")

# Gates, gated clocks and their aliases go
gated = set(signal for signal in list(alias) + list(gates) if root_of(signal)[1])
removed = set(gate["statement"] for gate in gates.values())
for index, statement in enumerate(statements):
    match = assign_pattern.match(statement)
    if match and net(match.group(1)) in gated:
        removed.add(index)
    match = wire_pattern.match(statement)
    if match and net(match.group(2)) in gated:
        removed.add(index)
kept = [statement for index, statement in enumerate(statements) if index not in removed]

# Nothing else may read a gated clock
token_pattern = re.compile(r"\\\S+ |[A-Za-z_][\w$]*")
for statement in kept:
    for token in token_pattern.findall(statement):
        if net(token) in gated:
            fail("gated clock " + net(token) + " is read by " + " ".join(statement.split())[:160])
if set(roots) - clocks:
    fail("registers are clocked by " + ", ".join(sorted(set(roots) - clocks)))

text = ";\n".join(kept)
end = text.rfind("endmodule")
header = text.find(";\n")
if end < 0 or header < 0:
    fail("no module found")
body = text[:end].rstrip()
text = body + "\n" + "".join(cells) + text[end:]
text = text[:header + 2] + "".join(wires) + text[header + 2:]
open(target, "w").write(text)
print("gate_model.py: %s: %d clock gates with %d registers behind them, %d macros, clock roots %s" % (
    source, len(gates), registers, macros, ", ".join("%s (%d)" % item for item in sorted(roots.items()))))
