#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_modes.py  Idle and scan shift activity, and their report
# ---------------------------------------------------------------
# Exits 0 with an estimate, and 2 when a mode cannot be measured.

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gn  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "power", "power_modes_tb.sv")
BENCH_TOP = "power_modes_tb"
SCOPE = (BENCH_TOP, "dut")
MODES = ("idle", "shift")
CHAINS = 8

TICKS_PER_NS = 1_000_000
GUARD_NS = 1000
CLOCK_TOLERANCE = 0.002
LEAST_CHAIN_TOGGLES = 0.25
MOST_PARTLY_UNKNOWN = 0.01

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
CHAIN_ROW = re.compile(r"^(\d+)\s+(\d+)\s+(true|inverted)\s+\S+\s+\S+ -> \S+$")
LOOSE_FLOPS = re.compile(r"^(\d+) scan flops lie on no chain")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def give_up(message):
    print(f"power_modes: cannot measure: {message}")
    sys.exit(2)


# ---------------------------------------------------------------
# Activity file
# ---------------------------------------------------------------
def read_saif(path):
    """Return the window in ticks and seconds, and {net: (T0, T1, TX, TC)} of the block's own nets."""
    nets = {}
    scale = duration = None
    stack = []
    depth = 0
    with open(path) as saif:
        for line in saif:
            line = line.strip()
            timescale = re.match(r"^\(TIMESCALE\s+(\d+)\s*(\w+)\)", line)
            if timescale and timescale.group(2) in UNITS:
                scale = int(timescale.group(1)) * UNITS[timescale.group(2)]
            match = re.match(r"^\(DURATION\s+(\d+)\)", line)
            if match:
                duration = int(match.group(1))
            match = re.match(r"^\(INSTANCE\s+(\S+)", line)
            if match:
                stack.append((match.group(1).replace("\\", ""), depth))
            elif tuple(name for name, _ in stack) == SCOPE:
                match = SAIF_NET.match(line)
                if match:
                    nets[match.group(1).replace("\\", "")] = tuple(int(match.group(index)) for index in range(2, 6))
            depth += line.count("(") - line.count(")")
            while stack and depth <= stack[-1][1]:
                stack.pop()
    if scale is None or not duration:
        give_up(f"{path} has no TIMESCALE or DURATION")
    if not nets:
        give_up(f"{path} has no nets under {'/'.join(SCOPE)}")
    return duration, duration * scale, nets


# ---------------------------------------------------------------
# Chains of the netlist
# ---------------------------------------------------------------
# A netlist whose chains leave scan flops loose still shifts them, so the
# shift power is measured and the loose count goes into the report. Any
# other fault of the trace stops the run.
def trace_chains(netlist, work):
    os.makedirs(work, exist_ok=True)
    command = [os.path.join(ROOT, "scripts", "scan_shift_check"), netlist, "--trace-only", "--work", work]
    done = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "trace.log"), "w") as log:
        log.write(done.stdout + done.stderr)
    chains = {}
    problems = []
    for line in done.stdout.splitlines():
        match = CHAIN_ROW.match(line.strip())
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3) == "inverted"))
        elif line.startswith("  "):
            problems.append(line.strip())
    loose = [LOOSE_FLOPS.match(problem) for problem in problems]
    traced = sorted(chains) == list(range(CHAINS))
    if done.returncode == 0 and traced and not problems:
        return chains, 0
    if done.returncode == 1 and traced and len(problems) == 1 and loose[0]:
        return chains, int(loose[0].group(1))
    give_up(f"the chains of {netlist} were not traced, see {work}/trace.log")


# ---------------------------------------------------------------
# Simulation of one mode
# ---------------------------------------------------------------
def simulate(options, used, cells, plusargs, from_ns, to_ns):
    template = os.environ.get("POWER_MODES_SIM", "")
    if not template:
        give_up("POWER_MODES_SIM is not set (the simulator command comes from the tools include)")
    work = os.path.abspath(options.work)
    try:
        models, defined = gn.write_cell_models(os.path.join(work, "models"), used, cells)
    except (gn.NetlistError, OSError) as error:
        give_up(str(error))
    missing = sorted(cell for cell in used if cell not in defined and not cells.get(cell, {}).get("class", "").startswith("BLOCK"))
    if missing:
        give_up("no simulation model for cells " + ", ".join(missing[:10]))
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(models + [os.path.abspath(options.macro_model), os.path.abspath(options.netlist), BENCH]) + "\n")

    activity = os.path.join(work, "activity.saif")
    if os.path.exists(activity):
        os.remove(activity)
    plusargs += [f"+stop_ns={to_ns}"]
    command = template.format(files=file_list, top=BENCH_TOP, seed=options.seed, activity=activity,
                              start=from_ns * TICKS_PER_NS, stop=(to_ns + GUARD_NS) * TICKS_PER_NS,
                              args=" ".join(plusargs))
    print(f"simulating: {command}")
    log_path = os.path.join(work, "simulation.log")
    timeout = int(os.environ.get("VERIFY_SIM_TIMEOUT", "3600"))
    with open(log_path, "w") as log:
        try:
            done = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, cwd=work, timeout=timeout)
        except subprocess.TimeoutExpired:
            give_up(f"simulation timed out after {timeout} s, see {log_path}")
        except OSError as error:
            give_up(f"simulator did not start: {error}")
    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith("POWER"):
            print(f"  {line}")
    if done.returncode != 0 or "POWER FAIL" in text or f"POWER end at {to_ns} ns" not in text:
        give_up(f"the {options.mode} run failed (exit {done.returncode}), see {log_path}")
    if not os.path.isfile(activity):
        give_up(f"no activity written, see {log_path}")
    return activity, text


# ---------------------------------------------------------------
# Checks of the activity against the mode
# ---------------------------------------------------------------
def check_activity(options, module, activity, clocks, levels, rows):
    ticks, seconds, nets = read_saif(activity)
    problems = []
    # The window's two ends may each cut off one edge.
    for clock, period_ps in clocks.items():
        toggles = nets.get(clock, (0, 0, 0, 0))[3]
        measured = 2e12 * seconds / toggles if toggles else 0.0
        rows.append(f"clock {clock} {period_ps} {measured:.3f}")
        if not toggles:
            problems.append(f"{clock} does not toggle in the window, the mode's period is {period_ps} ps")
        elif abs(toggles - 2e12 * seconds / period_ps) > max(2, CLOCK_TOLERANCE * toggles):
            problems.append(f"{clock} runs at {measured:.3f} ps in the window, the mode's period is {period_ps} ps")
    for port, level in levels.items():
        if port not in nets:
            problems.append(f"port {port} is not in the activity")
            continue
        t0, t1, tx, _ = nets[port]
        share = (t1 if level else t0) / ticks
        rows.append(f"level {port} {level} {share:.6f}")
        if share < 1.0:
            problems.append(f"{port} is {level} for {100 * share:.2f}% of the window, not all of it")
    # A net that is unknown through the whole window never toggles, so it
    # counts as a constant. One that is unknown for a part has toggles that
    # the activity cannot give.
    held = sum(1 for net in nets.values() if net[2] == ticks)
    partly = sum(1 for net in nets.values() if 0 < net[2] < ticks)
    rows.append(f"unknown {len(nets)} {held} {partly}")
    if partly > MOST_PARTLY_UNKNOWN * len(nets):
        problems.append(f"{partly} of {len(nets)} nets are unknown for a part of the window, over {100 * MOST_PARTLY_UNKNOWN:.0f}%")

    # Toggles per cycle of the scan flop outputs and scan_out
    cycles = seconds * 1e12 / clocks["clk_core"]
    outputs = [bits[0] for cell, pins in module.instances.values() if SCAN_FLOP.match(cell)
               for bits in [pins.get("QN", [])] if bits]
    counted = [nets[net][3] for net in outputs if net in nets]
    if len(counted) < len(outputs):
        problems.append(f"{len(outputs) - len(counted)} scan flop outputs are not in the activity")
    chain_rate = sum(counted) / len(counted) / cycles if counted else 0.0
    still = sum(1 for toggles in counted if toggles / cycles < LEAST_CHAIN_TOGGLES)
    rows.append(f"scan_flops {len(outputs)} {chain_rate:.4f} {still}")
    for index in range(CHAINS):
        port = f"scan_out[{index}]"
        rate = nets.get(port, (0, 0, 0, 0))[3] / cycles
        rows.append(f"scan_out {index} {rate:.4f}")
        if options.mode == "shift" and rate < LEAST_CHAIN_TOGGLES:
            problems.append(f"{port} toggles {rate:.4f} times a cycle, under {LEAST_CHAIN_TOGGLES}")
    if options.mode == "shift" and still:
        problems.append(f"{still} of {len(counted)} scan flops toggle under {LEAST_CHAIN_TOGGLES} times a cycle "
                        f"(average {chain_rate:.4f})")
    if not any(net[3] for name, net in nets.items() if name not in clocks):
        problems.append("no net but the clocks toggles in the window")
    return problems


def check_only(options, module, clocks, levels, rows):
    """Hold an activity file from elsewhere to the mode, and write nothing."""
    if not os.path.isfile(options.saif):
        give_up(f"{options.saif} not found")
    problems = check_activity(options, module, options.saif, clocks, levels, rows)
    for row in rows[4:]:
        print(f"  {row}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        give_up(f"{options.saif} does not fit the {options.mode} mode ({len(problems)} problems)")
    print(f"power_modes: {options.saif} fits the {options.mode} mode")


def layout_digests(folder):
    paths = [os.path.join(folder, f"rpu.{kind}") for kind in ("def", "spef", "v")]
    for path in paths:
        if not os.path.isfile(path):
            give_up(f"{path} not found")
    return [sha256(path) for path in paths]


def activity_command(options):
    os.makedirs(options.work, exist_ok=True)
    for name in ("activity.txt", "power_mode.txt", "power_mode.json"):
        if os.path.exists(os.path.join(options.work, name)):
            os.remove(os.path.join(options.work, name))
    for path in (options.netlist, options.macro_model):
        if not os.path.isfile(path):
            give_up(f"{path} not found")
    try:
        cells = gn.read_lef_pins(gn.lef_files())
        module = gn.read_netlist(options.netlist, "rpu")
    except (gn.NetlistError, OSError) as error:
        give_up(str(error))
    used = {cell for cell, _ in module.instances.values()}

    rows = [f"mode {options.mode}", "layout " + " ".join(layout_digests(options.layout)),
            f"seed {options.seed}", f"macro_model {os.path.relpath(os.path.abspath(options.macro_model), ROOT)}"]
    if options.mode == "idle":
        from_ns, to_ns = options.from_ns, options.to_ns
        if not options.reset_ns < from_ns < to_ns:
            give_up(f"the window {from_ns} to {to_ns} ns does not follow the reset release at {options.reset_ns} ns")
        clocks = {"clk_core": options.core_period_ps, "clk_pix": options.pix_period_ps}
        levels = {"rst_core_n": 1, "rst_pix_n": 1, "scan_en": 0, "scan_mode": 0, "s_axis_tvalid": 0,
                  "m_axis_tready": 1, "s_axis_tready": 1, "m_axis_tvalid": 0}
        plusargs = [f"+reset_ns={options.reset_ns}"]
        rows.append(f"reset_ns {options.reset_ns}")
    else:
        clocks = {"clk_core": options.shift_period_ps, "clk_pix": options.shift_period_ps}
        levels = {"rst_core_n": 1, "rst_pix_n": 1, "scan_en": 1, "scan_mode": 1}
    if options.saif:
        check_only(options, module, clocks, levels, rows)
        return
    if options.mode == "shift":
        chains, loose = trace_chains(options.netlist, os.path.join(options.work, "trace"))
        longest = max(length for length, _ in chains.values())
        period_ns = options.shift_period_ps / 1000

        # The window opens once every chain holds only bits shifted in. A
        # loose run of flops hangs behind a chain flop, so it is full after
        # at most its own length more.
        fill = longest + loose + 16
        from_ns = round(fill * period_ns)
        to_ns = round((fill + options.shift_cycles) * period_ns)
        plusargs = [f"+scan_en={options.scan_en}"]
        for index, (length, invert) in sorted(chains.items()):
            plusargs += [f"+length{index}={length}", f"+invert{index}={invert}"]
        rows.append(f"chains {len(chains)} {longest} {loose}")
    plusargs = [f"+mode={options.mode}", f"+core_period_ps={clocks['clk_core']}",
                f"+pix_period_ps={clocks['clk_pix']}"] + plusargs
    rows.append(f"window_ns {from_ns} {to_ns}")

    activity, text = simulate(options, used, cells, plusargs, from_ns, to_ns)
    ready = re.search(r"^POWER s_axis_tready high at ([\d.]+) ns", text, re.M)
    if options.mode == "idle":
        if not ready:
            give_up("s_axis_tready never rose after the reset release")
        rows.append(f"ready_ns {ready.group(1)}")
    problems = check_activity(options, module, activity, clocks, levels, rows)
    if problems:
        for problem in problems:
            print(f"  {problem}")
        give_up(f"the {options.mode} activity does not fit the mode ({len(problems)} problems)")
    with open(os.path.join(options.work, "activity.txt"), "w") as out:
        out.write("\n".join(rows) + "\n")
    print(f"power_modes: {options.mode} activity of {from_ns} to {to_ns} ns in {activity}")


# ---------------------------------------------------------------
# Report of both modes
# ---------------------------------------------------------------
def read_rows(path, keys):
    rows = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        give_up(str(error))
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] not in keys:
            give_up(f"{path} line {number} is not read: {line[:80]}")
        rows.setdefault(fields[0], []).append(fields[1:])
    absent = [key for key in keys if key not in rows]
    if absent:
        give_up(f"{path} has no line {', '.join(absent)}")
    return rows


def read_groups(path):
    try:
        with open(path) as handle:
            power = json.load(handle)
        groups = {name.lower(): {kind: 1000.0 * float(power[name][kind]) for kind in ("internal", "switching", "leakage", "total")}
                  for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        give_up(f"{path} does not give every power group: {error}")
    parts = sum(group["total"] for name, group in groups.items() if name != "total")
    if abs(parts - groups["total"]["total"]) > 0.01 + 0.01 * groups["total"]["total"]:
        give_up(f"{path}: the groups sum to {parts:.3f} mW, its total is {groups['total']['total']:.3f} mW")
    return groups


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def source_state():
    head = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "-C", ROOT, "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode != 0 or status.returncode != 0:
        return "not known (no git checkout)"
    changed = len(status.stdout.splitlines())
    return head.stdout.strip() + (f", with {changed} files changed or added in the working tree" if changed else ", clean")


def read_mode(folder, mode, estimates):
    activity_path = os.path.join(folder, "activity.txt")
    timer_path = os.path.join(folder, "power_mode.txt")
    activity = read_rows(activity_path, ["mode", "layout", "seed", "macro_model", "window_ns", "clock", "level", "unknown",
                                         "scan_flops", "scan_out"]
                         + (["reset_ns", "ready_ns"] if mode == "idle" else ["chains"]))
    timer = read_rows(timer_path, ["clock", "macro", "clock_pins", "annotated"])
    if activity["mode"] != [[mode]]:
        give_up(f"{activity_path} is of mode {' '.join(activity['mode'][0])}")
    try:
        figures = dict(
            layout=activity["layout"][0],
            seed=int(activity["seed"][0][0]),
            macro_model=activity["macro_model"][0][0],
            window=[int(value) for value in activity["window_ns"][0][:2]],
            clocks={name: int(period) for name, period, _ in activity["clock"]},
            unknown=[int(value) for value in activity["unknown"][0][:2]],
            chain_toggles=float(activity["scan_flops"][0][1]),
            timer_clocks={name: float(period) for name, period in timer["clock"]},
            macros={cell: int(count) for cell, count in timer["macro"]},
            clock_pins=[int(value) for value in timer["clock_pins"][0][:3]],
            annotated=[int(value) for value in timer["annotated"][0][:2]])
        if mode == "idle":
            figures.update(reset_ns=int(activity["reset_ns"][0][0]), ready_ns=float(activity["ready_ns"][0][0]))
        else:
            figures.update(chains=int(activity["chains"][0][0]), longest=int(activity["chains"][0][1]),
                           loose=int(activity["chains"][0][2]))
    except (ValueError, IndexError) as error:
        give_up(f"{activity_path} or {timer_path} is not read: {error}")
    if sorted(figures["clocks"]) != ["clk_core", "clk_pix"] or figures["clocks"] != {
            name: round(period) for name, period in figures["timer_clocks"].items()}:
        give_up(f"{folder}: the activity's clocks {figures['clocks']} are not the timer's {figures['timer_clocks']}")
    missing = [cell for cell in figures["macros"] if cell not in estimates]
    if missing or not figures["macros"]:
        give_up(f"the limits give no estimate for macro {', '.join(missing) or '(none found)'}")
    figures["estimate"] = sum(count * estimates[cell] for cell, count in figures["macros"].items())
    figures["groups"] = read_groups(os.path.join(folder, "power_mode.json"))
    return figures


def report_command(options):
    try:
        with open(options.limits, "rb") as handle:
            estimates = tomllib.load(handle)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        give_up(f"no macro power estimate in {options.limits}: {error}")
    digests = layout_digests(options.layout)
    modes = {mode: read_mode(os.path.join(options.work, mode), mode, estimates) for mode in MODES}
    idle, shift = modes["idle"], modes["shift"]
    count = sum(idle["macros"].values())
    for mode, figures in modes.items():
        if figures["layout"] != digests:
            give_up(f"the {mode} run read another layout than the one in {options.layout} now")
    if (idle["seed"], idle["macro_model"]) != (shift["seed"], shift["macro_model"]):
        give_up("the idle and shift runs used another seed or SRAM model")

    # Run
    lines = [f"Power by mode of {options.level} at TT (estimate)", "Generated by scripts/power_modes.py", ""]
    lines += [f"{'Layout' if index == 0 else '':<11}{options.layout}/rpu.{kind} (SHA-256 {digest[:16]})"
              for index, (kind, digest) in enumerate(zip(("def", "spef", "v"), digests))]
    lines += [f"{'Scripts':<11}commit {source_state()}",
              f"{'Method':<11}simulation of the final netlist with the kit's cell models, the bench",
              f"{'':<11}tests/power/power_modes_tb.sv and the SRAM model {idle['macro_model']}",
              f"{'':<11}from a random start state (seed {idle['seed']}), then scripts/power_share.tcl with the",
              f"{'':<11}typical Liberty, the SPEF and the constraints of the mode",
              f"{'Activity':<11}{os.path.join(options.work, 'idle', 'activity.saif')} (idle)",
              f"{'':<11}{os.path.join(options.work, 'shift', 'activity.saif')} (shift)",
              ""]

    # Modes
    lines += [f"{'Idle':<11}clk_core {idle['clocks']['clk_core']} ps, clk_pix {idle['clocks']['clk_pix']} ps, both resets "
              f"released at {idle['reset_ns']} ns (s_axis_tready high at {idle['ready_ns']:.1f} ns),",
              f"{'':<11}no frame, s_axis_tvalid low and m_axis_tready high; activity of {idle['window'][0]:,} to "
              f"{idle['window'][1]:,} ns",
              f"{'Shift':<11}scan_en and scan_mode high, both clocks at {shift['clocks']['clk_core'] / 1000:g} ns, random scan_in "
              f"on {shift['chains']} chains (longest {shift['longest']:,} flops);",
              f"{'':<11}activity of {shift['window'][0]:,} to {shift['window'][1]:,} ns, once every chain was refilled, "
              f"with {shift['chain_toggles']:.3f} toggles a cycle per scan flop"]
    if shift["loose"]:
        lines += [f"{'':<11}{shift['loose']:,} scan flops of the netlist lie on no chain (scan shift check). Each",
                  f"{'':<11}toggled like a chain flop in the window, so they are in the figures, but no scan_out",
                  f"{'':<11}observes them"]
    lines.append("")

    # Groups
    rows = [("Registers", lambda m: m["groups"]["sequential"]["total"]),
            ("Clock tree", lambda m: m["groups"]["clock"]["total"]),
            ("Other logic", lambda m: m["groups"]["combinational"]["total"] + m["groups"]["pad"]["total"]),
            (f"SRAM Liberty ({count})", lambda m: m["groups"]["macro"]["total"]),
            (f"SRAM estimate ({count}, fixed)", lambda m: m["estimate"]),
            ("Total, as sign-off counts", lambda m: m["groups"]["total"]["total"] + m["estimate"]),
            ("Total without the estimate", lambda m: m["groups"]["total"]["total"]),
            ("Standard-cell leakage", lambda m: m["groups"]["total"]["leakage"] - m["groups"]["macro"]["leakage"])]
    lines.append(f"{'Group, mW at TT':<30}{'Idle':>10}{'Shift':>10}")
    for label, value in rows:
        lines.append(f"{label:<30}{value(idle):>10.3f}{value(shift):>10.3f}")

    # Notes
    lines += ["",
              "Registers, clock tree and other logic are the timer's sequential, clock and combinational groups,",
              "each with its leakage. SRAM Liberty is the macros' power from their typical Liberty view. The SRAM",
              f"estimate is the specification's fixed {idle['estimate'] / count:g} mW a macro, which the sign-off command adds to the",
              "Liberty power in its workload figure (power_mw), so the total counts both, as that figure does.",
              "Every figure is an estimate from one simulated stretch of each mode, not a sign-off figure. The",
              "simulation has no cell delays, so glitches are not counted.",
              ""]
    for mode, figures in modes.items():
        pins = figures["clock_pins"]
        lines += [f"{mode.capitalize():<11}timer clocks {', '.join(f'{name} {period:g} ps' for name, period in figures['timer_clocks'].items())}; "
                  f"{pins[0]:,} clock pins equal to the activity,",
                  f"{'':<11}{pins[1]:,} at the constraints' rate and {pins[2]:,} at the activity's; "
                  f"{figures['annotated'][0]:,} of {figures['annotated'][1]:,} pins annotated;",
                  f"{'':<11}{figures['unknown'][1]:,} of {figures['unknown'][0]:,} nets unknown through the window, "
                  f"taken as constant"]
    text = "\n".join(lines) + "\n"
    with open(options.output, "w") as out:
        out.write(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description="Idle and scan shift activity of the final netlist, and their power report.")
    commands = parser.add_subparsers(dest="command", required=True)
    activity = commands.add_parser("activity")
    activity.add_argument("mode", choices=MODES)
    activity.add_argument("netlist")
    activity.add_argument("work")
    activity.add_argument("--layout", required=True)
    activity.add_argument("--core-period-ps", type=int, required=True)
    activity.add_argument("--pix-period-ps", type=int, default=2500)
    activity.add_argument("--reset-ns", type=int, default=200)
    activity.add_argument("--from-ns", type=int, default=2000)
    activity.add_argument("--to-ns", type=int, default=22000)
    activity.add_argument("--shift-period-ps", type=int, default=10000)
    activity.add_argument("--shift-cycles", type=int, default=2000)
    activity.add_argument("--scan-en", type=int, choices=(0, 1), default=1)
    activity.add_argument("--macro-model", required=True)
    activity.add_argument("--seed", type=int, default=1)
    activity.add_argument("--saif", help="check this activity file against the mode instead of simulating")
    report = commands.add_parser("report")
    report.add_argument("level")
    report.add_argument("work")
    report.add_argument("--layout", required=True)
    report.add_argument("--limits", default=os.path.join(ROOT, "signoff", "rpu.limits.toml"))
    report.add_argument("--output", required=True)
    options = parser.parse_args()
    if options.command == "activity":
        activity_command(options)
    else:
        report_command(options)


if __name__ == "__main__":
    main()
