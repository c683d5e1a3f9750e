#!/usr/bin/env python3
# ---------------------------------------------------------------
# mask_layers.py  Layers that a metal-only change redraws
# ---------------------------------------------------------------

import argparse
import collections
import re
import sys

LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5",
          "M6", "V6", "M7", "V7", "M8", "V8", "M9"]


def fail(message):
    print(f"mask_layers: cannot report: {message}")
    sys.exit(2)


def read_def(path):
    sections = collections.defaultdict(list)
    nets = {}
    section = None
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            head = line.split()
            if not head:
                continue
            if section is None and head[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
                section = head[0]
                continue
            if section is not None and head[0] == "END" and len(head) > 1 and head[1] == section:
                section = None
                current = None
                continue
            if section == "NETS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    current = match.group(1)
                    nets[current] = []
                elif current is not None:
                    nets[current].append(line.strip())
            elif section is not None:
                sections[section].append(line)
            elif head[0] in ("DIEAREA", "ROW", "TRACKS"):
                sections[head[0]].append(line)
    if not nets:
        fail(f"no NETS section in {path}")
    return sections, nets


# Routed shapes of a net, by layer: wires, patches and vias
def shapes(lines):
    found = collections.defaultdict(set)
    for line in lines:
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*?)(?=\s+NEW\s|\s*;|$)", line):
            layer, rest = match.groups()
            words = rest.split()
            via = words[-1] if words and not words[-1].startswith(("(", "*", ")")) and not words[-1].isdigit() else None
            if via is not None and not via.startswith("RECT"):
                cut = re.match(r"VIA(\d)(\d)", via)
                if cut is None:
                    fail(f"via {via} has no known cut layer")
                found[f"V{cut.group(1)}"].add(rest)
                rest = " ".join(words[:-1])
            found[layer].add(rest)
    return found


parser = argparse.ArgumentParser(description="Compare a changed layout with its base, layer by layer")
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--output", required=True)
args = parser.parse_args()

base_sections, base_nets = read_def(args.base)
changed_sections, changed_nets = read_def(args.changed)

per_layer = collections.Counter()
changed_names = []
for name in sorted(set(base_nets) | set(changed_nets)):
    before = shapes(base_nets.get(name, []))
    after = shapes(changed_nets.get(name, []))
    if base_nets.get(name) == changed_nets.get(name):
        continue
    changed_names.append(name)
    for layer in set(before) | set(after):
        if before.get(layer, set()) != after.get(layer, set()):
            per_layer[layer] += 1

unknown = set(per_layer) - set(LAYERS)
if unknown:
    fail(f"unknown layers {sorted(unknown)}")

lines = [f"mask_layers: {args.changed} against {args.base}", ""]
lines.append(f"{'Layer':<7}{'Nets redrawn':>14}")
for layer in LAYERS:
    lines.append(f"{layer:<7}{per_layer.get(layer, 0):>14}")
lines.append("")
redrawn = [layer for layer in LAYERS if per_layer.get(layer, 0) > 0]
kept = [layer for layer in LAYERS if per_layer.get(layer, 0) == 0]
lines.append(f"{'nets rerouted':<24}{len(changed_names)}")
lines.append(f"{'layers redrawn':<24}{' '.join(redrawn) if redrawn else 'none'}")
lines.append(f"{'layers kept':<24}{' '.join(kept)}")
for section, label in (("COMPONENTS", "cells, places and fill"), ("PINS", "pins"),
                       ("DIEAREA", "outline"), ("SPECIALNETS", "supply wiring")):
    same = base_sections[section] == changed_sections[section]
    lines.append(f"{label:<24}{'unchanged' if same else 'CHANGED'}")
lines.append("")
lines.append("Nets rerouted: " + " ".join(changed_names))

with open(args.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:len(LAYERS) + 10]))
