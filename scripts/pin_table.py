#!/usr/bin/env python3
# ---------------------------------------------------------------
# pin_table.py  Pin, supply, track and chain tables from DEF
# ---------------------------------------------------------------

import argparse
import os
import re
import sys

DEFAULT_DEF = "build/rpu/7_eco/rpu.def"
DEFAULT_OUTPUT = "doc/pin_table.rst"

# ---------------------------------------------------------------
# Pin plan
# ---------------------------------------------------------------
# name, width (0 for a scalar), direction, edge
PORTS = [
    ("s_axis_tdata",  32, "INPUT",  "west"),
    ("s_axis_tvalid",  0, "INPUT",  "west"),
    ("s_axis_tlast",   0, "INPUT",  "west"),
    ("s_axis_tuser",   0, "INPUT",  "west"),
    ("s_axis_tready",  0, "OUTPUT", "west"),
    ("m_axis_tdata",  64, "OUTPUT", "east"),
    ("m_axis_tvalid",  0, "OUTPUT", "east"),
    ("m_axis_tlast",   0, "OUTPUT", "east"),
    ("m_axis_tuser",   0, "OUTPUT", "east"),
    ("m_axis_tready",  0, "INPUT",  "east"),
    ("clk_core",       0, "INPUT",  "south"),
    ("clk_pix",        0, "INPUT",  "south"),
    ("rst_core_n",     0, "INPUT",  "south"),
    ("rst_pix_n",      0, "INPUT",  "south"),
    ("scan_en",        0, "INPUT",  "south"),
    ("scan_mode",      0, "INPUT",  "south"),
    ("scan_in",        8, "INPUT",  "south"),
    ("scan_out",       8, "OUTPUT", "south"),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = ("M8", "M9")
SCAN_CHAINS = 8
RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 5

# Cells on a scan path, by master name
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7")
LATCH = re.compile(r"^D[HL]Lx\d+_")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


class DefError(Exception):
    pass


def fail(problems):
    for problem in problems:
        print(f"pin_table: FAIL: {problem}")
    print(f"pin_table: FAIL ({len(problems)} problem(s)), no table written")
    sys.exit(1)


# ---------------------------------------------------------------
# DEF reading
# ---------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.pins = {}
        self.tracks = {}
        self.blockages = []
        self.masters = {}
        self.net_of = {}
        self.members = {}


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path):
    design = Design()
    section = None
    statement = ""
    net = None
    net_open = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design.units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    corners = points(stripped)
                    xs = [x for x, _ in corners]
                    ys = [y for _, y in corners]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif stripped.startswith("TRACKS"):
                    match = re.match(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+([^;]*);", stripped)
                    if match is None:
                        raise DefError(f"unread track line: {stripped}")
                    for layer in match.group(4).split():
                        design.tracks.setdefault(layer, {}).setdefault(match.group(1), []).append(
                            (int(match.group(2)), int(match.group(3))))
                elif re.match(r"^(PINS|COMPONENTS|NETS|BLOCKAGES)\s", stripped):
                    section = stripped.split()[0]
                    statement = ""
                continue

            if stripped.startswith(f"END {section}"):
                section = None
                continue

            if section == "NETS":
                # Only the connection list ahead of the first '+' is read.
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    design.members[net] = []
                    net_open = True
                if not net_open:
                    continue
                head = re.split(r"(?:^|\s)\+\s|;", stripped)[0]
                if head != stripped:
                    net_open = False
                for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    design.members[net].append((owner, pin))
                    design.net_of[(owner, pin)] = net
                continue

            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                words = text.split()
                if len(words) >= 3 and words[0] == "-":
                    design.masters[words[1]] = words[2]
            elif section == "BLOCKAGES":
                match = re.match(r"-\s+LAYER\s+(\S+).*RECT", text)
                if match:
                    for (x0, y0), (x1, y1) in zip(points(text)[0::2], points(text)[1::2]):
                        design.blockages.append((match.group(1), x0, y0, x1, y1))
            elif section == "PINS":
                read_pin(design, text)

    if design.units is None or design.die is None:
        raise DefError(f"{path} has no UNITS or DIEAREA")
    if not design.pins:
        raise DefError(f"{path} has no PINS section")
    if not design.members:
        raise DefError(f"{path} has no NETS section")
    return design


def read_pin(design, text):
    name = text.split()[1]
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
    use = re.search(r"\+\s+USE\s+(\S+)", text)
    shapes = []
    for port in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
        placed = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
        for match in re.finditer(r"\+\s+LAYER\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", port):
            (x0, y0), (x1, y1) = points(match.group(2))
            if placed is None:
                shapes.append((match.group(1), None))
                continue
            if placed.group(3) != "N":
                raise DefError(f"pin {name} has orientation {placed.group(3)}, which this script does not turn")
            px, py = int(placed.group(1)), int(placed.group(2))
            shapes.append((match.group(1), (px + min(x0, x1), py + min(y0, y1), px + max(x0, x1), py + max(y0, y1))))
    design.pins[name] = {
        "direction": direction.group(1) if direction else None,
        "use": use.group(1) if use else "SIGNAL",
        "shapes": shapes,
    }


# ---------------------------------------------------------------
# Signal pins
# ---------------------------------------------------------------

def edges_of(design, box):
    """Edges that a pin shape touches."""
    x0, y0, x1, y1 = box
    die_x0, die_y0, die_x1, die_y1 = design.die
    touched = []
    if x0 <= die_x0:
        touched.append("west")
    if x1 >= die_x1:
        touched.append("east")
    if y0 <= die_y0:
        touched.append("south")
    if y1 >= die_y1:
        touched.append("north")
    return touched


def signal_pins(design, problems):
    expected = {}
    for name, width, direction, edge in PORTS:
        bits = [name] if width == 0 else [f"{name}[{bit}]" for bit in range(width)]
        for bit in bits:
            expected[bit] = (name, direction, edge)

    placed = {}
    for bit, (name, direction, edge) in expected.items():
        pin = design.pins.get(bit)
        if pin is None:
            problems.append(f"port {bit} is missing")
            continue
        if pin["direction"] != direction:
            problems.append(f"port {bit} is {pin['direction']}, expected {direction}")
        shapes = [shape for shape in pin["shapes"] if shape[1] is not None]
        if not shapes:
            problems.append(f"port {bit} has no placed shape")
            continue
        layer, box = shapes[0]
        found = edges_of(design, box)
        if found != [edge]:
            where = " and ".join(found) + " edge" if found else "no edge"
            problems.append(f"port {bit} touches {where}, expected {edge}")
            continue
        centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        along = centre[1] if edge in ("west", "east") else centre[0]
        placed[bit] = (layer, along / design.units)

    for name, pin in design.pins.items():
        if pin["use"] == "SIGNAL" and name not in expected:
            problems.append(f"pin {name} is not in the pin plan")

    rows = []
    for name, width, direction, edge in PORTS:
        bits = [name] if width == 0 else [f"{name}[{bit}]" for bit in range(width)]
        if any(bit not in placed for bit in bits):
            continue
        layers = {placed[bit][0] for bit in bits}
        positions = [placed[bit][1] for bit in bits]
        steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
        if width == 0 or (len(layers) == 1 and len(steps) == 1):
            rows.append((name if width == 0 else f"{name}[{width - 1}:0]", direction, edge,
                         layers.pop(), positions[0], positions[-1]))
        else:
            for bit in bits:
                rows.append((bit, direction, edge, placed[bit][0], placed[bit][1], placed[bit][1]))
    return rows


# ---------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------

def supply_pins(design, problems):
    rows = []
    for net, use in SUPPLIES.items():
        pin = design.pins.get(net)
        if pin is None:
            problems.append(f"supply pin {net} is missing")
            continue
        if pin["use"] != use:
            problems.append(f"supply pin {net} has USE {pin['use']}, expected {use}")
        by_layer = {}
        for layer, box in pin["shapes"]:
            if box is None:
                problems.append(f"supply pin {net} has an unplaced shape on {layer}")
                continue
            by_layer.setdefault(layer, []).append(box)
        for layer in sorted(by_layer):
            if layer not in SUPPLY_LAYERS:
                problems.append(f"supply pin {net} has a shape on {layer}, outside {' and '.join(SUPPLY_LAYERS)}")
                continue
            boxes = by_layer[layer]
            vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
            if vertical:
                widths = {box[2] - box[0] for box in boxes}
                centres = sorted((box[0] + box[2]) / 2.0 for box in boxes)
            else:
                widths = {box[3] - box[1] for box in boxes}
                centres = sorted((box[1] + box[3]) / 2.0 for box in boxes)
            pitches = {round(b - a) for a, b in zip(centres, centres[1:])}
            if len(widths) != 1 or len(pitches) > 1:
                problems.append(f"supply pin {net} on {layer}: uneven straps (widths {sorted(widths)}, pitches {sorted(pitches)})")
                continue
            pitch = pitches.pop() / design.units if pitches else 0.0
            rows.append((net, layer, "vertical" if vertical else "horizontal", len(boxes),
                         widths.pop() / design.units, pitch, centres[0] / design.units, centres[-1] / design.units))
    for name in ("VDD", "VSS"):
        if name in design.pins and not any(row[0] == name for row in rows):
            problems.append(f"supply pin {name} has no strap on {' or '.join(SUPPLY_LAYERS)}")
    return rows


# ---------------------------------------------------------------
# Reserved tracks
# ---------------------------------------------------------------

def reserved_tracks(design, problems):
    rows = []
    die_x0, die_y0, die_x1, die_y1 = design.die
    for layer in RESERVED_LAYERS:
        blocks = [b for b in design.blockages if b[0] == layer]
        if not blocks:
            problems.append(f"no routing blockage on {layer}: the reserved tracks are missing")
            continue
        horizontal = all(x0 <= die_x0 and x1 >= die_x1 for _, x0, _, x1, _ in blocks)
        vertical = all(y0 <= die_y0 and y1 >= die_y1 for _, _, y0, _, y1 in blocks)
        if horizontal == vertical:
            problems.append(f"the {layer} blockages do not all span the die in one direction")
            continue
        axis = "Y" if horizontal else "X"
        definitions = design.tracks.get(layer, {}).get(axis, [])
        if len(definitions) != 1:
            problems.append(f"{layer} has {len(definitions)} {axis} track definitions, expected one")
            continue
        origin, pitch = definitions[0]
        if horizontal:
            centres = sorted((y0 + y1) // 2 for _, _, y0, _, y1 in blocks)
            widths = {y1 - y0 for _, _, y0, _, y1 in blocks}
            limit = die_y1
        else:
            centres = sorted((x0 + x1) // 2 for _, x0, _, x1, _ in blocks)
            widths = {x1 - x0 for _, x0, _, x1, _ in blocks}
            limit = die_x1
        step = RESERVED_EVERY * pitch
        first = origin + (RESERVED_EVERY - 1) * pitch
        wanted = list(range(first, limit, step))
        wanted = [c for c in wanted if c + max(widths) // 2 <= limit]
        if centres != wanted:
            missing = sorted(set(wanted) - set(centres))
            extra = sorted(set(centres) - set(wanted))
            problems.append(f"{layer} blockages are not every fifth track from {origin} at pitch {pitch}: "
                            f"{len(missing)} missing, {len(extra)} off the pattern")
            continue
        if len(widths) != 1:
            problems.append(f"{layer} blockages have several widths {sorted(widths)}")
            continue
        units = design.units
        rows.append((layer, "horizontal" if horizontal else "vertical", axis.lower(), origin / units,
                     pitch / units, first / units, step / units, widths.pop() / units, len(centres)))
    return rows


# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------

def driver_of(design, net):
    drivers = []
    for owner, pin in design.members.get(net, []):
        if owner == "PIN":
            port = design.pins.get(pin)
            if port is not None and port["direction"] == "INPUT":
                drivers.append(("port", pin))
        elif pin in OUTPUT_PINS:
            drivers.append((owner, pin))
    if len(drivers) != 1:
        raise DefError(f"net {net} has {len(drivers)} drivers")
    return drivers[0]


def trace_chain(design, chain):
    counts = {"flops": 0, "latches": 0, "buffers": 0, "inverters": 0}
    net = design.net_of.get(("PIN", f"scan_out[{chain}]"))
    if net is None:
        raise DefError(f"scan_out[{chain}] has no net")
    flops = set()
    for _ in range(1000000):
        owner, pin = driver_of(design, net)
        if owner == "port":
            if pin != f"scan_in[{chain}]":
                raise DefError(f"chain {chain} starts at port {pin}")
            return counts, flops
        master = design.masters.get(owner, "")
        if SCAN_FLOP.match(master) and pin == "QN":
            counts["flops"] += 1
            flops.add(owner)
            input_pin = "SI"
        elif BUFFER.match(master):
            counts["buffers"] += 1
            input_pin = "A"
        elif INVERTER.match(master):
            counts["inverters"] += 1
            input_pin = "A"
        elif LATCH.match(master):
            counts["latches"] += 1
            input_pin = "D"
        else:
            raise DefError(f"chain {chain} meets {owner} ({master}) pin {pin}")
        net = design.net_of.get((owner, input_pin))
        if net is None:
            raise DefError(f"chain {chain}: {owner} pin {input_pin} is open")
    raise DefError(f"chain {chain} does not end")


def scan_chains(design, problems):
    rows = []
    on_chains = set()
    for chain in range(SCAN_CHAINS):
        try:
            counts, flops = trace_chain(design, chain)
        except DefError as error:
            problems.append(str(error))
            continue
        on_chains |= flops
        stages = counts["flops"] + counts["inverters"]
        rows.append((chain, counts["flops"], counts["latches"], counts["buffers"], counts["inverters"],
                     "inverted" if stages % 2 else "true"))
    scan_flops = {name for name, master in design.masters.items() if SCAN_FLOP.match(master)}
    if len(rows) == SCAN_CHAINS and scan_flops - on_chains:
        problems.append(f"{len(scan_flops - on_chains)} scan flops lie on no chain")
    return rows


# ---------------------------------------------------------------
# Tables
# ---------------------------------------------------------------

def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_tables(path, def_name, design, pins, supplies, tracks, chains):
    die_x0, die_y0, die_x1, die_y1 = (value / design.units for value in design.die)
    lines = [
        f".. Generated by scripts/pin_table.py from {def_name}. Do not edit.",
        "",
        ".. signal-pins",
        "",
        f"The die measures {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um. The table below gives the",
        "signal pins. A position is the pin centre along its edge, in um from the",
        "die's lower-left corner (y on the west and east edges, x on the south",
        "edge). A bus is listed from bit 0 to its highest bit.",
        "",
    ]
    lines += table(["Port", "Dir", "Edge", "Layer", "From (um)", "To (um)"],
                   [(f"``{name}``", direction.lower().replace("put", ""), edge, layer, f"{first:.3f}", f"{last:.3f}")
                    for name, direction, edge, layer, first, last in pins])
    lines += [
        "",
        ".. supply-pins",
        "",
        "The table below gives the straps of each supply pin. A position is the",
        "strap's centre line in um from the die origin (x for a vertical strap, y",
        "for a horizontal one).",
        "",
    ]
    lines += table(["Net", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)", "First (um)", "Last (um)"],
                   [(f"``{net}``", layer, direction, count, f"{width:.3f}", f"{pitch:.3f}", f"{first:.3f}", f"{last:.3f}")
                    for net, layer, direction, count, width, pitch, first, last in supplies])
    lines += [
        "",
        ".. reserved-tracks",
        "",
        "The table below gives the reserved tracks of each layer. Positions are",
        "in um from the die origin, and widths in um.",
        "",
    ]
    lines += table(["Layer", "Direction", "Axis", "Track origin", "Track pitch", "First reserved", "Step", "Width", "Tracks"],
                   [(layer, direction, axis, f"{origin:.3f}", f"{pitch:.3f}", f"{first:.3f}", f"{step:.3f}", f"{width:.3f}", count)
                    for layer, direction, axis, origin, pitch, first, step, width, count in tracks])
    lines += [
        "",
        ".. scan-chains",
        "",
        f"The chains hold {sum(row[1] for row in chains):,} scan flops in all, every scan flop of the",
        "layout. The table below gives each chain as traced from ``scan_out`` back",
        "to ``scan_in``, with the cells on it and the polarity at ``scan_out`` of a",
        "bit shifted through the whole chain.",
        "",
    ]
    lines += table(["Chain", "Scan flops", "Lockup latches", "Buffers", "Inverters", "Polarity"],
                   [(chain, f"{flops:,}", latches, buffers, inverters, polarity)
                    for chain, flops, latches, buffers, inverters, polarity in chains])
    lines += ["", ".. end-of-tables", ""]
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, path)


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pin, supply, track and chain tables from the final DEF")
    parser.add_argument("def_path", nargs="?", default=DEFAULT_DEF)
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.def_path):
        fail([f"cannot read {arguments.def_path}"])
    try:
        design = read_def(arguments.def_path)
    except (DefError, ValueError, IndexError) as error:
        fail([f"{arguments.def_path}: {error}"])

    problems = []
    pins = signal_pins(design, problems)
    supplies = supply_pins(design, problems)
    tracks = reserved_tracks(design, problems)
    chains = scan_chains(design, problems)
    if problems:
        fail(problems)

    write_tables(arguments.output, os.path.basename(arguments.def_path), design,
                 pins, supplies, tracks, chains)
    print(f"pin_table: {len(pins)} pin rows, {len(supplies)} supply rows, {len(tracks)} reserved layers, "
          f"{len(chains)} chains of {sum(row[1] for row in chains):,} scan flops, written to {arguments.output}")


if __name__ == "__main__":
    main()
