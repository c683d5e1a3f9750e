#!/usr/bin/env python3
# ---------------------------------------------------------------
# design_copy.py  Writes a grade's or patched copy's design.json
# ---------------------------------------------------------------

import argparse
import json

parser = argparse.ArgumentParser(description="Write a design description for one grade")
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--prefix", help="folder of a patched copy that every path moves into")
args = parser.parse_args()

design = json.load(open(args.source))
design["clocks"][0].update(period_ns=args.period_ns, target_ns=args.period_ns)

# Paths into the patched copy
if args.prefix:
    def moved(path):
        return f"{args.prefix}/{path}"
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    design["model"] = moved(design["model"])

json.dump(design, open(args.output, "w"), indent=2)
