#!/usr/bin/env python3
# ---------------------------------------------------------------
# local_wiring.py  Routed wiring that global routing cannot see
# ---------------------------------------------------------------
# Usage: local_wiring.py ROUTED.def [GCELL_UM]
# For each routing layer, the wire of segments shorter than one gcell,
# plus one track pitch for the end of each, as a share of the layer's
# tracks in 10 um tiles of the standard-cell area. The global router
# routes from gcell to gcell, so this is what its layer adjustment must
# hold back. Prints the mean, 90th and 95th percentile and largest tile.

import collections
import re
import sys

TILE = 10.0
PITCH = {"M2": 0.27 / 7, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
MACRO_SIZE = {"fakeram_256x128": (16.72, 84.0)}
HALO = 2.0

def_file = sys.argv[1]
gcell = float(sys.argv[2]) if len(sys.argv) > 2 else 0.57

segment = re.compile(r"(?:ROUTED|NEW) (M\d)(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) "
                     r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)")
units = None
die = None
macros = []
local = collections.defaultdict(float)
segments = 0
section = None
with open(def_file) as stream:
    for line in stream:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match:
            die = [int(value) / units for value in match.groups()]
        if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*- \S+ (\S+) .*(?:FIXED|PLACED) \( (\d+) (\d+) \)", line)
            if match and match.group(1) in MACRO_SIZE:
                width, height = MACRO_SIZE[match.group(1)]
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                macros.append((x - HALO, y - HALO, x + width + HALO, y + height + HALO))
        elif section == "NETS":
            match = segment.search(line)
            if not match:
                continue
            layer, x1, y1, x2, y2 = match.groups()
            if layer not in PITCH:
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            length = (abs(x2 - x1) + abs(y2 - y1)) / units
            segments += 1
            if length < gcell:
                local[(layer, int(x1 / units // TILE), int(y1 / units // TILE))] += length + PITCH[layer]
if units is None or die is None or segments == 0:
    sys.exit(f"local_wiring: no units, die area or routed segments in {def_file}")


def in_macro(x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros)


print(f"local_wiring: {def_file}, {segments} segments, gcell {gcell} um, {len(macros)} macros")
print(f"{'Layer':6} {'Tiles':>6} {'Mean':>6} {'P90':>6} {'P95':>6} {'Max':>6}")
for layer, pitch in PITCH.items():
    shares = []
    for column in range(int(die[2] // TILE)):
        for row in range(int(die[3] // TILE)):
            if in_macro((column + 0.5) * TILE, (row + 0.5) * TILE):
                continue
            capacity = TILE / pitch * TILE
            shares.append(local.get((layer, column, row), 0.0) / capacity)
    shares.sort()
    count = len(shares)
    print(f"{layer:6} {count:6d} {sum(shares) / count:6.3f} {shares[int(0.9 * count)]:6.3f} "
          f"{shares[int(0.95 * count)]:6.3f} {shares[-1]:6.3f}")
