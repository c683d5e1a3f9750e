#!/usr/bin/env python3
# ---------------------------------------------------------------
# place_converged.py  Placement repair ran to its end
# ---------------------------------------------------------------
# Usage: tools/place_converged.py LOG SUMMARY [--record FILE]
# Reads the placement stage's log and slack summary. Exits 1 when the
# setup repair judged its target out of reach and stopped early, and 2
# when the log or the slack cannot be read. The placed slack after
# repair is written to the record either way.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("summary")
parser.add_argument("--record")
options = parser.parse_args()

try:
    log = open(options.log).read()
    summary = open(options.summary).read()
except OSError as error:
    print(f"place_converged: cannot check: {error}")
    sys.exit(2)

slack = re.search(r"^worst slack max (-?[0-9.]+)", summary, re.M)
tns = re.search(r"^tns max (-?[0-9.]+)", summary, re.M)
if not slack or not tns:
    print(f"place_converged: cannot check: no slack in {options.summary}")
    sys.exit(2)
if "repair_timing" not in log and "RSZ-0094" not in log and "RSZ-0098" not in log:
    print(f"place_converged: cannot check: no setup repair in {options.log}")
    sys.exit(2)

# The repair's own word that it stopped short of its target
early = [line.strip() for line in log.splitlines() if "RSZ-9960" in line]
verdict = "stopped early" if early else "converged"
line = f"placed setup slack after repair {float(slack.group(1)):+.1f} ps, TNS {float(tns.group(1)):.1f} ps, repair {verdict}"
print(f"place_converged: {line}")
for message in early:
    print(f"place_converged: {message[:160]}")
if options.record:
    with open(options.record, "w") as record:
        record.write(line + "\n")
sys.exit(1 if early else 0)
