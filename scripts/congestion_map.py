#!/usr/bin/env python3
# ---------------------------------------------------------------
# congestion_map.py  Picture of global-route overflow over the die
# ---------------------------------------------------------------
# Usage: congestion_map.py CONGESTION_RPT DEF PICTURE.png
# Draws the die, the macros, the spare cells and every gcell edge over
# its derated capacity, darker red for more tracks over. ImageMagick's convert
# turns the drawing into PNG.

import re
import subprocess
import sys

SCALE = 3.0

report_file, def_file, picture = sys.argv[1:4]

# ---------------------------------------------------------------
# Die and macros from the DEF
# ---------------------------------------------------------------
units = None
die = None
macros = []
spares = []
macro_size = {"fakeram_256x128": (16.72, 84.0)}
with open(def_file) as stream:
    for line in stream:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match:
            die = [int(value) / units for value in match.groups()]
        match = re.match(r"\s*- \S+ (\S+) .*(?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", line)
        if match and match.group(1) in macro_size:
            width, height = macro_size[match.group(1)]
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            macros.append((x, y, x + width, y + height))
        match = re.match(r"\s*- spare_\S+ \S+ .*(?:FIXED|PLACED) \( (\d+) (\d+) \)", line)
        if match:
            x, y = int(match.group(1)) / units, int(match.group(2)) / units
            spares.append((x, y, x + 0.5, y + 0.27))
        if line.startswith("NETS"):
            break
if units is None or die is None:
    sys.exit(f"congestion_map: no units or die area in {def_file}")

# ---------------------------------------------------------------
# Overflowing gcell edges from the report
# ---------------------------------------------------------------
pattern = re.compile(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
text = open(report_file).read()
cells = [(int(m.group(1)), *map(float, m.group(2, 3, 4, 5))) for m in pattern.finditer(text)]
violations = text.count("violation type:")
if violations != len(cells):
    sys.exit(f"congestion_map: {violations} violations but {len(cells)} parsed")

# ---------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------
width = int(die[2] * SCALE) + 1
height = int(die[3] * SCALE) + 1
pixels = bytearray([235, 235, 235] * width * height)


def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
        flipped = height - 1 - row
        for column in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
            offset = 3 * (flipped * width + column)
            pixels[offset:offset + 3] = bytes(colour)


for box in macros:
    fill(*box, (150, 170, 210))
for box in spares:
    fill(*box, (40, 150, 60))
for overflow, x0, y0, x1, y1 in cells:
    shade = max(0, 200 - 50 * overflow)
    fill(x0, y0, x1, y1, (220, shade, shade))

header = f"P6 {width} {height} 255\n".encode()
subprocess.run(["convert", "ppm:-", picture], input=header + bytes(pixels), check=True)
print(f"congestion_map: {len(cells)} gcell edges over capacity, {sum(c[0] for c in cells)} tracks, {picture}")
