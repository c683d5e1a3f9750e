#!/usr/bin/env python3
# ---------------------------------------------------------------
# patch_scope.py  Holds B0 patches to the RTL and its list
# ---------------------------------------------------------------
# Usage: scripts/patch_scope.py PATCH...
# A patch may change files under rtl/ and, in design.json, lines of the
# RTL list alone. Exits 1 on a patch that touches anything else, such
# as the bench, the vectors or the model, and 2 on a file that cannot
# be read or holds no change.

import re
import sys

RTL_PATH  = re.compile(r"rtl/[A-Za-z0-9_]+\.sv")
LIST_LINE = re.compile(r'\s*"rtl/[A-Za-z0-9_]+\.sv",?\s*')


def target(line):
    path = line[4:].split("\t")[0].strip()
    if path == "/dev/null":
        return None
    return path.split("/", 1)[1] if "/" in path else path


def check(name):
    try:
        lines = open(name).read().splitlines()
    except OSError as error:
        print(f"patch_scope: cannot read {name}: {error}")
        sys.exit(2)
    misses = []
    files = []
    current = None
    for number, line in enumerate(lines, 1):
        if line.startswith("--- ") or line.startswith("+++ "):
            path = target(line)
            if path is not None:
                current = path
                if line.startswith("+++ "):
                    files.append(path)
                if not (RTL_PATH.fullmatch(path) or path == "design.json"):
                    misses.append(f"{name}: touches {path}")
            continue
        if current == "design.json" and line[:1] in "+-" and not LIST_LINE.fullmatch(line[1:]):
            misses.append(f"{name}: design.json line {number} is not an RTL list entry: {line[1:].strip()}")
    if not files:
        print(f"patch_scope: {name} changes no file")
        sys.exit(2)
    return files, misses


misses = []
for name in sys.argv[1:]:
    files, found = check(name)
    misses += found
    print(f"patch_scope: {name}: {' '.join(sorted(set(files)))}")
for miss in sorted(set(misses)):
    print(f"patch_scope: FAIL: {miss}")
sys.exit(1 if misses else 0)
