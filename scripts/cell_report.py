#!/usr/bin/env python3
# ---------------------------------------------------------------
# cell_report.py  Cell count and Vt share of a netlist
# ---------------------------------------------------------------
"""Usage: cell_report.py [--max-slvt-pct P] NETLIST.v

Counts the instances of a flat gate netlist by kind and by threshold
voltage.  Taps, fillers and decaps are listed apart and left out of the
shares.  With --max-slvt-pct the exit status is 1 when the SLVT share
of the standard cells is above P percent."""

import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def kind(cell):
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("BUF", "HB", "INV", "CKINV")):
        return "buffer or inverter"
    if cell.startswith("TIE"):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max-slvt-pct", type=float)
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = collections.Counter()
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    if not cells:
        sys.exit("cell_report.py: no instances in %s" % args.netlist)

    by_vt = collections.Counter()
    by_kind = collections.Counter()
    macros = collections.Counter()
    physical = 0
    for cell, count in cells.items():
        if PHYSICAL.match(cell):
            physical += count
            continue
        vt = VT.search(cell)
        if vt is None:
            macros[cell] += count
            continue
        by_vt[{"L": "LVT", "R": "RVT", "SL": "SLVT"}[vt.group(1)]] += count
        by_kind[kind(cell)] += count

    standard = sum(by_vt.values())
    print("%-22s %8s" % ("Instances", "Count"))
    print("%-22s %8d" % ("standard cells", standard))
    for name in sorted(by_kind):
        print("%-22s %8d" % ("  " + name, by_kind[name]))
    for name in sorted(macros):
        print("%-22s %8d" % ("macro " + name, macros[name]))
    print("%-22s %8d" % ("taps, fill, decap", physical))
    print()
    print("%-22s %8s %7s" % ("Threshold", "Count", "Share"))
    for name in ("LVT", "RVT", "SLVT"):
        print("%-22s %8d %6.1f%%" % (name, by_vt[name], 100.0 * by_vt[name] / max(standard, 1)))

    slvt = 100.0 * by_vt["SLVT"] / max(standard, 1)
    if args.max_slvt_pct is not None and slvt > args.max_slvt_pct:
        print("cell_report.py: SLVT share %.1f%% is above %.1f%%" % (slvt, args.max_slvt_pct))
        sys.exit(1)


main()
