#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_groups.py  Sign-off instance power by kind and unit
# ---------------------------------------------------------------

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE_MW = 0.01
CLOCKS = ("clk_core", "clk_pix")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
LATCH = re.compile(r"^(DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(SL|L|R)$")

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK = re.compile(r"^create_clock\s.*-name\s+(\S+)\s.*-period\s+(\S+)")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|\{[^{}]*\}|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$")
LANE = re.compile(r"^(u_accumulator\.lanes\[\d+\])\.")
STEM = re.compile(r"^[A-Za-z]+(_[A-Za-z]+)*")

KINDS = ("registers", "clock buffers, inverters", "clock gates", "other buffers", "other inverters", "other logic")
GROUP = dict(zip(KINDS, ("Reg", "Clock", "Clock", "Buffer", "Buffer", "Logic")))


def give_up(message):
    print(f"power_groups: cannot report: {message}")
    sys.exit(2)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        give_up(str(error))


# ---------------------------------------------------------------
# Run files
# ---------------------------------------------------------------
def read_instances(path):
    lines = read_lines(path)
    header = lines[0].split("\t") if lines else []
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        give_up(f"{path} has no column {', '.join(missing)}")
    index = [header.index(name) for name in COLUMNS]
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            watts = [float(fields[column]) for column in index[2:]] if len(fields) == len(header) else []
        except ValueError:
            watts = []
        if len(watts) != 4 or not all(map(math.isfinite, watts)) or not math.isclose(sum(watts[:3]), watts[3], rel_tol=1e-6, abs_tol=1e-15):
            give_up(f"{path} line {number} is not a row: {line[:100]}")
        rows.append((fields[index[0]], fields[index[1]], *(1e3 * value for value in watts[:3])))
    return rows


def read_activity(path):
    lines = read_lines(path)
    block = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
    # The two figures are a density per second and a duty only for this setter.
    if not any("sta::set_power_pin_activity" in line for line in lines[block:]):
        give_up(f"{path} does not apply its figures with sta::set_power_pin_activity")
    activity = {}
    for number, line in enumerate(lines[:block], 1):
        match = ACTIVITY.match(line)
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except (AttributeError, ValueError):
            give_up(f"{path} line {number} is not an activity: {line[:100]}")
    return activity


def read_netlist(path):
    cells = {}
    loads = collections.defaultdict(list)
    for statement in "\n".join(read_lines(path)).split(";"):
        statement = statement.strip()
        word = (statement.split(None, 1) or [""])[0]
        if word in ("", "module", "endmodule", "input", "output", "inout", "wire"):
            continue
        alias = ASSIGN.match(statement)
        if alias:
            loads[alias.group(2).lstrip("\\")].append((None, alias.group(1).lstrip("\\")))
            continue
        match = INSTANCE.match(statement)
        if match is None:
            give_up(f"{path} has a statement that is not read: {statement[:100]}")
        name = match.group(2).lstrip("\\")
        cells[name] = (match.group(1), {pin: net.lstrip("\\") for pin, net in PIN.findall(match.group(3))})
        for pin, net in cells[name][1].items():
            loads[net].append((name, pin))
    return cells, loads


def clock_network(cells, loads):
    nets = [root for root in CLOCKS if root in loads]
    if len(nets) != len(CLOCKS):
        give_up(f"the netlist lacks a clock port of {', '.join(CLOCKS)}")
    network, seen = set(), set(nets)
    while nets:
        for name, pin in loads[nets.pop()]:
            cell, pins = cells.get(name, ("", {}))
            if name is None:
                follow = pin
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" or GATE.match(cell) and pin == "CLK":
                network.add(name)
                follow = pins.get("GCLK" if GATE.match(cell) else "Y")
            else:
                continue
            if follow and follow not in seen:
                seen.add(follow)
                nets.append(follow)
    return network, seen


# ---------------------------------------------------------------
# Groups
# ---------------------------------------------------------------
def kind_of(cell, name, network):
    if PHYSICAL.match(cell):
        return "fill and taps"
    if not STANDARD.search(cell):
        return "SRAM Liberty"
    if REGISTER.match(cell):
        return "registers"
    if name in network:
        return "clock gates" if GATE.match(cell) else "clock buffers, inverters"
    return "other buffers" if BUFFER.match(cell) else "other inverters" if INVERTER.match(cell) else "other logic"


def unit_of(name):
    lane = LANE.match(name)
    if lane or "." in name:
        return lane.group(1) if lane else name.split(".")[0]
    if name.startswith("spare_"):
        return "spares"
    stem = STEM.match(name)
    return f"({stem.group(0)})" if stem else "(unnamed)"


def natural(label):
    order = 0 if label.startswith("u_") else 1 if label == "spares" else 2
    return (order, [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", label)])


def measure(run, limits):
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    periods = {match.group(1): float(match.group(2)) for match in map(CLOCK.match, read_lines(os.path.join(run, "power", "mode.sdc"))) if match}
    cells, loads = read_netlist(os.path.join(run, "layout", "final.v"))
    network, clock_nets = clock_network(cells, loads)
    try:
        report = json.loads("\n".join(read_lines(os.path.join(run, "report.json"))))
        figures = {key: float(report["figures"][key]) for key in ("power_mw", "macro_power_mw")}
    except (ValueError, KeyError, TypeError) as error:
        give_up(f"{run}/report.json has no figure {error}")

    # Period of the constraints and of the activity
    period_ns = periods.get("clk_core")
    density = activity.get("clk_core", (0.0, 0.0))[0]
    if period_ns is None or density <= 0 or abs(2e9 / density / period_ns - 1) > 1e-3:
        give_up(f"power/mode.sdc gives clk_core a period of {period_ns} ns and the activity toggles it {density:g} times a second")

    # Table and netlist hold the same cells
    named = {name for name, cell, *_ in instances if not PHYSICAL.match(cell)}
    absent, extra = sorted(set(cells) - named), sorted(named - set(cells))
    if absent or extra:
        give_up(f"power/instances.tsv and layout/final.v disagree: {len(absent)} netlist instances have no row, "
                f"{len(extra)} rows are not in the netlist (first {(absent + extra)[0]})")

    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    macros = {}
    latches = clocked = 0
    for name, cell, internal, switching, leakage in instances:
        kind = kind_of(cell, name, network)
        for position, value in enumerate((1, internal, switching, leakage)):
            kinds[kind][position] += value
        if kind == "SRAM Liberty":
            if cell not in limits:
                give_up(f"the limits file gives no power estimate for macro {cell}")
            if f"{name}.ce_in" not in activity:
                give_up(f"the activity has no ce_in for macro {name}")
            macros[name] = (internal, switching, leakage, limits[cell], activity[f"{name}.ce_in"])
            units[unit_of(name)]["SRAM mW"] += internal + switching + leakage
        elif kind != "fill and taps":
            unit = units[unit_of(name)]
            unit[GROUP[kind] + " n"] += 1
            unit[GROUP[kind] + " mW"] += internal + switching
            unit["Leak mW"] += leakage
            latches += kind == "registers" and bool(LATCH.match(cell))
            clocked += kind == "registers" and cells[name][1].get("CLK") in clock_nets
    if not macros:
        give_up("power/instances.tsv holds no macro")
    notes = [f"clk_core period {period_ns:.4f} ns from power/mode.sdc, equal to the activity's clk_core toggle rate",
             f"registers: {kinds['registers'][0] - latches} flip-flops and {latches} latches, {clocked} of them on the clock network"]
    # Clock gates: the share of clock edges that each passes, and the
    # share of time that its enable is high
    gates = {}
    for name, cell, *_ in instances:
        if not GATE.match(cell) or name.startswith("spare_"):
            continue
        clock, passed, enable = (activity.get(f"{name}.{pin}") for pin in ("CLK", "GCLK", "ENA"))
        if clock is None or passed is None or enable is None:
            give_up(f"the activity has no CLK, GCLK or ENA for clock gate {name}")
        gates[name] = (passed[0] / clock[0] if clock[0] > 0 else 0.0, enable[1], internal_of(instances, name))
    return dict(name=report.get("name", run), kinds=kinds, units=units, macros=macros, gates=gates, figures=figures,
                period_ns=period_ns, notes=notes)


def internal_of(instances, name):
    for row in instances:
        if row[0] == name:
            return row[2] + row[3]
    return 0.0


# ---------------------------------------------------------------
# Tables
# ---------------------------------------------------------------
def kind_table(result):
    kinds = result["kinds"]
    estimate = sum(macro[3] for macro in result["macros"].values())
    rows = {"SRAM estimate (specification)": [len(result["macros"]), None, None, None, estimate]}
    for kind in ("SRAM Liberty",) + KINDS + ("fill and taps",):
        count, internal, switching, leakage = kinds[kind]
        rows[kind] = [count, internal, switching, leakage, internal + switching + (leakage if kind == "SRAM Liberty" else 0.0)]
    leakage = sum(values[3] for kind, values in kinds.items() if kind != "SRAM Liberty")
    rows["standard-cell leakage"] = [None, None, None, leakage, leakage]
    rows["total"] = [sum(values[0] for values in kinds.values()), None, None, None, sum(row[4] for row in rows.values())]
    rows["report.json power_mw"] = [None, None, None, None, result["figures"]["power_mw"]]
    return "By kind", [("Count", 0, True), ("Internal mW", 3, False), ("Switching mW", 3, False), ("Leakage mW", 3, False),
                       ("Counted mW", 3, True)], rows


def unit_table(result):
    columns = [("Flops", 0, True), ("Reg mW", 3, True), ("uW/flop", 3, True), ("Clock n", 0, False),
               ("Clock mW", 3, True), ("Buffer n", 0, False), ("Buffer mW", 3, True), ("Logic n", 0, False),
               ("Logic mW", 3, True), ("Leak mW", 3, False), ("SRAM mW", 3, False), ("Total mW", 3, True)]
    keys = [name for group in ("Reg", "Clock", "Buffer", "Logic") for name in (group + " n", group + " mW")] + ["Leak mW", "SRAM mW"]
    labels = sorted(result["units"], key=natural)
    lanes = [label for label in labels if LANE.match(label + ".")]
    rows = {}
    for label in labels:
        rows[label] = result["units"][label]
        if lanes and label == lanes[-1]:
            rows["u_accumulator.lanes[*]"] = {key: sum(result["units"][lane][key] for lane in lanes) for key in keys}
    rows["all units"] = {key: sum(result["units"][label][key] for label in labels) for key in keys}
    values = {}
    for label, unit in rows.items():
        per_flop = 1e3 * unit["Reg mW"] / unit["Reg n"] if unit["Reg n"] else None
        values[label] = [unit["Reg n"], unit["Reg mW"], per_flop] + [unit[key] for key in keys[2:]]
        values[label].append(sum(unit[key] for key in keys if key.endswith("mW")))
    return "By unit", columns, values


def sram_table(result):
    columns = [("Internal mW", 3, False), ("Switching mW", 4, False), ("Leakage mW", 4, False), ("Liberty mW", 3, True),
               ("Estimate mW", 1, False), ("Counted mW", 3, True), ("ce_in duty %", 2, True), ("ce_in edges/cycle", 4, False),
               ("Internal pJ/cycle", 3, False)]
    rows = {}
    for name in sorted(result["macros"]):
        internal, switching, leakage, estimate, (density, duty) = result["macros"][name]
        liberty = internal + switching + leakage
        rows[name] = [internal, switching, leakage, liberty, estimate, liberty + estimate, 100.0 * duty,
                      density * result["period_ns"] * 1e-9, internal * result["period_ns"]]
    return "SRAM macros", columns, rows


def gate_table(result):
    columns = [("Open %", 2, True), ("Enable high %", 2, False), ("Gate mW", 4, False)]
    rows = {}
    for name in sorted(result["gates"], key=natural):
        passed, enable, power = result["gates"][name]
        rows[name] = [100.0 * passed, 100.0 * enable, power]
    return "Clock gates", columns, rows


def render(title, columns, runs):
    names = list(runs)
    labels = list(runs[names[0]])
    for rows in list(runs.values())[1:]:
        order = list(rows)
        for index, label in enumerate(order):
            if label not in labels:
                labels.insert(labels.index(order[index - 1]) + 1 if index else 0, label)
    sources = names + ["difference"] if len(names) > 1 else names
    heads = [(header if index == 0 else "", source if len(names) > 1 else "", position, source)
             for position, (header, _, compared) in enumerate(columns) if compared or len(names) == 1
             for index, source in enumerate(sources)]
    width = max(len(label) for label in labels + [title])
    sizes = [max(len(top) if len(names) == 1 else 0, len(bottom), 8) for top, bottom, _, _ in heads]
    if len(names) == 1:
        lines = [title.ljust(width) + "".join(f"  {top:>{size}}" for (top, *_), size in zip(heads, sizes))]
    else:
        spans = [sum(sizes[index:index + len(sources)]) + 2 * len(sources) - 2 for index in range(0, len(heads), len(sources))]
        tops = [top for top, *_ in heads[::len(sources)]]
        lines = [title.ljust(width) + "".join(f"  {' ' + top + ' ':-^{span}}" for top, span in zip(tops, spans)),
                 " " * width + "".join(f"  {bottom:>{size}}" for (_, bottom, *_), size in zip(heads, sizes))]
    for label in labels:
        line = label.ljust(width)
        for (_, _, position, source), size in zip(heads, sizes):
            values = [runs[name][label][position] if label in runs[name] else None for name in names]
            if source == "difference":
                value = None if None in values else values[0] - values[1]
            else:
                value = values[names.index(source)]
            decimals = columns[position][1]
            line += "  " + ("-" if value is None else f"{value if round(value, decimals) else 0.0:.{decimals}f}").rjust(size)
        lines.append(line.rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off run's instance power by kind, unit and SRAM.")
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--compare", metavar="OTHER_RUN", help="second run, printed beside the first")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "rpu.limits.toml"))
    parser.add_argument("--output", metavar="FILE")
    options = parser.parse_args()

    runs = [options.run] + ([options.compare] if options.compare else [])
    if options.output and any(os.path.realpath(options.output).startswith(os.path.realpath(run) + os.sep) for run in runs):
        give_up("the report would be written into a run folder")
    try:
        with open(options.limits, "rb") as handle:
            limits = tomllib.load(handle)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        give_up(f"no macro power estimate in {options.limits}: {error}")
    results = [measure(run, limits) for run in runs]

    # Header
    lines = []
    for result, run in zip(results, runs):
        lines += [f"Run {result['name']}  {os.path.abspath(run)}"] + [f"  {note}" for note in result["notes"]]
    lines += ["Kind rows count internal and switching power, and standard-cell leakage is a row of its own. SRAM Liberty",
              "power includes the macros' own leakage, and the SRAM estimate is the specification's fixed figure per macro.",
              "Clock cells are the buffers, inverters and clock gates reached from the clock ports. Cells without a",
              "unit prefix are grouped by the stem of their name. The ce_in duty is the activity's fraction of time",
              "high, which is the fraction of clk_core cycles because ce_in changes only at the clock edge. A clock",
              "gate's open share is its GCLK toggle rate over its CLK toggle rate, the share of clock edges that it passes.", ""]

    # Tables
    names = [result["name"] for result in results]
    if len(names) > 1 and names[0] == names[1]:
        names[1] += " (2)"
    for table in (kind_table, unit_table, sram_table, gate_table):
        tables = [table(result) for result in results]
        lines += render(tables[0][0], tables[0][1], {name: rows for name, (_, _, rows) in zip(names, tables)}) + [""]

    # Totals against the figures
    failures = []
    for result in results:
        rows = kind_table(result)[2]
        sums = {"power_mw": rows["total"][4], "macro_power_mw": rows["SRAM estimate (specification)"][4] + rows["SRAM Liberty"][4]}
        for figure, value in sums.items():
            difference = value - result["figures"][figure]
            lines.append(f"{result['name']}: report.json {figure} {result['figures'][figure]:.3f} mW, "
                         f"groups {value:.3f} mW, difference {difference:+.4f} mW")
            if abs(difference) > TOLERANCE_MW:
                failures.append(f"power_groups: {result['name']} groups differ from report.json's {figure} by {difference:+.4f} mW")
    text = "\n".join(lines + failures) + "\n"
    sys.stdout.write(text)
    if options.output:
        open(options.output, "w").write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
