#!/usr/bin/env bash
# ---------------------------------------------------------------
# b0_equiv.sh  Sequential equivalence of B0's RTL with A1's
# ---------------------------------------------------------------
# Usage: tools/b0_equiv.sh WORK_DIR [control]
# Reads A1_SOURCE and B0_SOURCE (the patched copies), LIB_SLOW,
# MACRO_LIB, THREADS, EQCHECK_WALL_S and EQCHECK_RSS_GB from the
# environment.
# Exit 0: proved, 1: not equivalent, 2: no answer, 5: the proof
# could not be set up.
set -euo pipefail

case_name=${2:-}
a1_source=$(realpath -m "${A1_SOURCE:-build/eco1/src}")
b0_source=$(realpath -m "${B0_SOURCE:-build/b0/src}")
threads=${THREADS:-4}
[ "$threads" -gt 4 ] && threads=4
wall=${EQCHECK_WALL_S:-900}
memory=${EQCHECK_RSS_GB:-24}

setup_failed() {
    echo "b0_equiv.sh: $1" >&2
    echo "b0_equiv.sh: result: undecided, the proof could not be set up"
    exit 5
}

for source in "$a1_source" "$b0_source"; do
    [ -f "$source/design.json" ] || setup_failed "no patched copy in $source"
done

# The checker refuses paths through symbolic links and inputs in its
# working folder, so it runs in the real folder with inputs below it.
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work/in" "$work"/*.yaml "$work"/*.json "$work"/*.log "$work"/*.out "$work"/*.vcd
mkdir -p "$work/in"
cd "$work"

# ---------------------------------------------------------------
# Control copy
# ---------------------------------------------------------------
# The control drops the reset from the enable of the egress gate in a
# copy of B0, so the output registers behind it keep their power-up
# value through the reset. It must end as not equivalent.
case $case_name in
    "")
        ;;
    control)
        mkdir -p in/control
        cp -r "$b0_source/rtl" "$b0_source/design.json" in/control/
        python3 - in/control/rtl/rpu_egress.sv <<'PY' || setup_failed "the control edit failed"
import sys
path = sys.argv[1]
text = open(path).read()
before = ".enable      (gate_open || busy || frame_dropped || rst),"
after = ".enable      (gate_open || busy || frame_dropped),"
if text.count(before) != 1:
    sys.exit("b0_equiv.sh: the control's gate enable is not found exactly once in " + path)
open(path, "w").write(text.replace(before, after))
PY
        b0_source=$work/in/control
        ;;
    *)
        setup_failed "no case named $case_name"
        ;;
esac

# ---------------------------------------------------------------
# References
# ---------------------------------------------------------------
# The macro stays a box of its Liberty model in both designs.
libs=()
for library in $LIB_SLOW $MACRO_LIB; do
    libs+=(--lib "$library")
done

write_reference() {
    local name=$1
    local source=$2
    local files
    files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$source/design.json") \
        || setup_failed "no file list in $source/design.json"
    local sources=()
    for file in $files; do
        sources+=("$source/$file")
    done
    gatesyn ref --top rpu "${libs[@]}" --remove-port scan_out --findings "in/${name}_rtl.findings" \
        -o "in/${name}_rtl.v" "${sources[@]}" > "ref_$name.log" 2>&1 \
        || setup_failed "the reference of $name failed, see $work/ref_$name.log"
    if grep -Eq '^stop ' "in/${name}_rtl.findings"; then
        setup_failed "no reference of $name was written, see $work/in/${name}_rtl.findings"
    fi
}

write_reference a1 "$a1_source"
write_reference b0 "$b0_source"

# ---------------------------------------------------------------
# Clock gates as load enables
# ---------------------------------------------------------------
# Each clock gate goes, and every register behind it takes the root
# clock and loads through a hold multiplexer on the gate's enable ORed
# with its test enable, ANDed along a chain of gates. A macro behind a
# gate takes the root clock with ce_in ANDed with that enable, because a
# stopped edge acts as an edge with ce_in low. Its address is compared
# only with ce_in high and its write data only with we_in high too, as
# the macro reads them, since B0 holds these pins between accesses.
gate_model() {
    python3 - "$1" "$2" ICGx1_ASAP7_75t_R fakeram_256x128 <<'PY' || setup_failed "the gate model of $1 failed"
import re
import sys

source, target, gate_cell, macro_cell = sys.argv[1:5]
statements = open(source).read().split(";\n")


def fail(message):
    sys.exit("b0_equiv.sh: " + source + ": " + message)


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
if set(roots) - {"clk_core", "clk_pix"}:
    fail("registers are clocked by " + ", ".join(sorted(set(roots) - {"clk_core", "clk_pix"})))

text = ";\n".join(kept)
end = text.rfind("endmodule")
header = text.find(";\n")
if end < 0 or header < 0:
    fail("no module found")
body = text[:end].rstrip()
text = body + "\n" + "".join(cells) + text[end:]
text = text[:header + 2] + "".join(wires) + text[header + 2:]
open(target, "w").write(text)
print("b0_equiv.sh: %s: %d clock gates with %d registers behind them, %d macros, clock roots %s" % (
    source, len(gates), registers, macros, ", ".join("%s (%d)" % item for item in sorted(roots.items()))))
PY
}

gate_model in/a1_rtl.v in/a1.v
gate_model in/b0_rtl.v in/b0.v
cp in/a1_rtl.v.boxes in/a1.v.boxes
cp in/b0_rtl.v.boxes in/b0.v.boxes

# ---------------------------------------------------------------
# B0's model as a netlist
# ---------------------------------------------------------------
# The checker takes word-level cells only in the golden, and synthesis
# does not read them from Verilog, so Yosys rewrites the model as RTLIL
# for synthesis. The first proof below covers that step.
yosys -q -p "read_liberty -lib $MACRO_LIB; read_verilog -icells in/b0.v; hierarchy -top rpu; write_rtlil in/b0.il" \
    > rtlil.log 2>&1 || setup_failed "the RTLIL copy of B0's model failed, see $work/rtlil.log"
gatesyn --top rpu "${libs[@]}" --threads "$threads" --same-polarity --stages in/stages \
    -o in/b0_net.v in/b0.il > synthesis.log 2>&1 || setup_failed "synthesis of B0's model failed, see $work/synthesis.log"

# ---------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------
# The netlist is proved equal to B0's model as synthesis is checked,
# and then against A1's model from a common reset. With two clocks the
# checker holds the reset for one tick of each, and the synchronizers
# keep the inner resets for two more.
liberty=$(printf "'%s', " $LIB_SLOW $MACRO_LIB)

golden_x() {
    if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$1"; then
        echo dont_care
    else
        echo free
    fi
}

write_job() {
    cat > "$1.yaml" <<YAML
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/b0_net.v', 'in/$2.v.boxes']
verilog_design1_top: 'rpu'
verilog_design2_top: 'rpu'
liberty_files: [${liberty%, }]
golden_x: $(golden_x "in/$2_rtl.findings")
coarse_cells: true
clock: ['clk_core', 'clk_pix']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
report_json: $1.json
log_file: $1.log
YAML
}

write_job model b0
printf 'mode: replace\nbudget_wall_s: 600\n' >> model.yaml
write_job equiv a1
printf 'mode: reset\nreset: {rst_core_n: 0, rst_pix_n: 0}\nreset_cycles: 1\nsettle_on: two_clocks\n' >> equiv.yaml
printf 'budget_wall_s: %s\nbudget_rss_gb: %s\ntrace_vcd: equiv.vcd\n' "$wall" "$memory" >> equiv.yaml

for findings in in/a1_rtl.findings in/b0_rtl.findings; do
    if [ "$(golden_x "$findings")" = dont_care ]; then
        echo "b0_equiv.sh: unknown values in $findings, compared as don't-care:"
        grep -E '^(x|undriven|full_case|parallel_case) ' "$findings"
    fi
done

status=0
eqcheck --config model.yaml > model.out 2>&1 || status=$?
if [ $status -ne 0 ]; then
    setup_failed "B0's netlist is not proved equal to B0's model (exit $status), see $work/model.out"
fi
grep -h 'Verdict:' model.out | sed 's/^.*Verdict:/b0_equiv.sh: synthesis of the model: /' || true

started=$(date +%s)
eqcheck --config equiv.yaml > equiv.out 2>&1 || status=$?
elapsed=$(( $(date +%s) - started ))

# ---------------------------------------------------------------
# Result
# ---------------------------------------------------------------
grep -h 'Verdict:' equiv.out | sed 's/^.*Verdict:/b0_equiv.sh: B0 against A1: /' || true
budget=$(python3 - equiv.json <<'PY' || true
import json
import sys
report = json.load(open(sys.argv[1]))
print("b0_equiv.sh: end %s, %s" % (report.get("end"), report.get("why") or "no reason given"), file=sys.stderr)
for difference in report.get("comparison", {}).get("differences", [])[:1]:
    print("b0_equiv.sh: first difference at %s in frame %s" % (difference.get("golden"), difference.get("frames")),
          file=sys.stderr)
print(report.get("budget") or "")
PY
)
case $status in
    0) outcome=proved ;;
    1) outcome=disproved ;;
    2)
        case $budget in
            wall) outcome="undecided, time-out" ;;
            rss*) outcome="undecided, memory" ;;
            *) outcome="undecided, no answer" ;;
        esac
        ;;
    *) outcome="undecided, the checker did not run the job (exit $status)" ;;
esac
echo "b0_equiv.sh: result: $outcome, $elapsed s, see $work/equiv.out"
case $status in
    0 | 1 | 2) exit $status ;;
    *) exit 5 ;;
esac
