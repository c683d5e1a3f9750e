#!/usr/bin/env python3
# ---------------------------------------------------------------
# sdc_compare.py  Hand-off SDC slack against sign-off's
# ---------------------------------------------------------------
# Usage: sdc_compare.py REPORT_JSON READBACK_DIR
# Exit status: 0 within 1 ps everywhere or explained, 1 a larger
# difference, 2 a figure or result that could not be read.

import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
TOLERANCE_PS = 1.0


def read_result(path):
    values = {}
    with open(path) as source:
        for line in source:
            key, value = line.split()
            values[key] = float(value)
    if set(values) != {"setup_ps", "hold_ps"}:
        raise ValueError(f"{path}: expected setup_ps and hold_ps")
    return values


def read_paths(path, scale):
    """Return [(startpoint, endpoint, slack_ps, reference_ps or None)] of a path report."""
    with open(path) as source:
        text = source.read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            continue
        reference = None
        lines = block.splitlines()
        for number, line in enumerate(lines):
            if "external delay" in line and number > 0:
                times = re.findall(r"(-?[\d.]+)\s+[\^v]\s", lines[number - 1])
                if times:
                    reference = float(times[-1]) * scale
                break
        paths.append((start.group(1), end.group(1), float(slack.group(1)) * scale, reference))
    return paths


def explain(mode, corner, check, timing_dir, folder):
    """Difference of the port budgets' reference register on the worst hand-off path, or None."""
    name = "setup" if check == "setup" else "hold"
    ours = read_paths(os.path.join(folder, f"{mode}.{corner}.{name}.rpt"), 1.0)
    if not ours:
        return None, "no paths in the hand-off report"
    worst = min(ours, key=lambda path: path[2])
    if worst[3] is None:
        return None, f"worst path {worst[0]} to {worst[1]} has no port budget"
    theirs = read_paths(os.path.join(timing_dir, mode, corner, f"{name}.rpt"), 1000.0)
    for start, end, slack, reference in theirs:
        if (start, end) == (worst[0], worst[1]) and reference is not None:
            return worst[3] - reference, f"{worst[0]} to {worst[1]}"
    return None, f"sign-off's report has no path {worst[0]} to {worst[1]}"


def main():
    if len(sys.argv) != 3:
        print("usage: sdc_compare.py REPORT_JSON READBACK_DIR")
        return 2
    report_path, folder = sys.argv[1:]
    try:
        with open(report_path) as source:
            figures = json.load(source)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"sdc_compare: ERROR: {report_path}: {error}")
        return 2

    rows = []
    errors = []
    for mode in MODES:
        for corner in CORNERS:
            try:
                result = read_result(os.path.join(folder, f"{mode}.{corner}.txt"))
            except (OSError, ValueError) as error:
                errors.append(str(error))
                continue
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    errors.append(f"sign-off report has no figure {key}")
                    continue
                signoff_ps = 1000.0 * float(figures[key])
                readback_ps = result[f"{check}_ps"]
                rows.append((mode, corner, check, signoff_ps, readback_ps, readback_ps - signoff_ps))

    # A difference over the tolerance is explained when the worst path
    # is a port path that sign-off reports too, and the two reference
    # registers' clock arrivals differ by the same amount.  Sign-off takes
    # the register nearest the mean arrival at each corner, while one SDC
    # names one register for every corner.
    timing_dir = os.path.join(os.path.dirname(report_path), "timing")
    notes = []
    unexplained = 0
    print(f"{'Mode':<6} {'Corner':<6} {'Check':<6} {'Sign-off ps':>12} {'Hand-off ps':>12} {'Difference':>11}  Note")
    for mode, corner, check, signoff_ps, readback_ps, difference in rows:
        note = ""
        if abs(difference) > TOLERANCE_PS:
            try:
                offset, path = explain(mode, corner, check, timing_dir, folder)
            except OSError as error:
                offset, path = None, str(error)
            sign = -1.0 if check == "setup" else 1.0
            if offset is not None and abs(difference - sign * offset) <= TOLERANCE_PS:
                note = f"reference register {offset:+.2f} ps, {path}"
                notes.append(f"{mode} {corner} {check}: the hand-off reference register is clocked {offset:+.2f} ps "
                             f"from sign-off's on the worst path, {path}")
            else:
                note = f"unexplained ({path})"
                unexplained += 1
        print(f"{mode:<6} {corner:<6} {check:<6} {signoff_ps:12.2f} {readback_ps:12.2f} {difference:11.2f}  {note}")
    for error in errors:
        print(f"sdc_compare: ERROR: {error}")
    if errors:
        return 2
    for line in notes:
        print(f"sdc_compare: explained: {line}")
    if unexplained:
        print(f"sdc_compare: FAIL: {unexplained} of {len(rows)} slacks differ by more than {TOLERANCE_PS:.0f} ps unexplained")
        return 1
    print(f"sdc_compare: PASS: {len(rows)} slacks within {TOLERANCE_PS:.0f} ps of sign-off's, "
          f"{len(notes)} of them after the reference register")
    return 0


if __name__ == "__main__":
    sys.exit(main())
