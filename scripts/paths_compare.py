#!/usr/bin/env python3
# ---------------------------------------------------------------
# paths_compare.py  Endpoint slacks of two path reports side by side
# ---------------------------------------------------------------

import argparse
import re
import sys

ROW = re.compile(r"^\s*(-?[0-9.]+)\s+(\S+)\s+(\S+)\s+(\S+) -> (\S+)$")


def read(path):
    endpoints = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"paths_compare: cannot compare: {error}")
        sys.exit(2)
    if not lines or not lines[0].lstrip().startswith("Slack ps"):
        print(f"paths_compare: cannot compare: {path} is not a path report")
        sys.exit(2)
    for line in lines[1:]:
        match = ROW.match(line)
        if match is None:
            print(f"paths_compare: cannot compare: unread line in {path}: {line}")
            sys.exit(2)
        slack, _, _, start, end = match.groups()
        endpoints[end] = (float(slack), start)
    return endpoints


parser = argparse.ArgumentParser(description="Set the endpoints of a changed design beside its base's")
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--rows", type=int, default=0, help="print the worst N endpoints of the changed design")
args = parser.parse_args()

base = read(args.base)
changed = read(args.changed)
rows = sorted(changed.items(), key=lambda item: item[1][0])
if args.rows:
    rows = rows[:args.rows]

print(f"{'Base ps':>9}  {'Changed ps':>10}  {'Change':>7}  Endpoint")
for end, (slack, start) in rows:
    if end in base:
        print(f"{base[end][0]:9.1f}  {slack:10.1f}  {slack - base[end][0]:+7.1f}  {end}")
    else:
        print(f"{'-':>9}  {slack:10.1f}  {'new':>7}  {end}")
shared = [end for end in changed if end in base]
print(f"endpoints: base {len(base)}, changed {len(changed)}, {len(changed) - len(shared)} new, "
      f"{len(base) - len(shared)} gone; worst base {min(s for s, _ in base.values()):.1f} ps, "
      f"changed {min(s for s, _ in changed.values()):.1f} ps")
