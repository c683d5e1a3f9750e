#!/usr/bin/env python3
# ---------------------------------------------------------------
# views_readback.py  Hand-off GDS against the LEF outline and pins
# ---------------------------------------------------------------
# Usage: $PYTHON_EXE scripts/views_readback.py LEF GDS LYT REPORT
# Exits 1 on a mismatch, and 2 when it cannot check.

import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    print("views_readback: cannot check: no klayout module in this Python")
    sys.exit(2)


def cannot_check(message):
    print(f"views_readback: cannot check: {message}")
    sys.exit(2)


# ---------------------------------------------------------------
# LEF macro
# ---------------------------------------------------------------
def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and macro["name"] is None:
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and not in_obs:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pin["rects"].append((layer, kdb.DBox(x0, y0, x1, y1)))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
    if macro["name"] is None or macro["size"] is None:
        cannot_check(f"no MACRO with a SIZE in {path}")
    return macro


# ---------------------------------------------------------------
# GDS layer numbers from the technology's layer map
# ---------------------------------------------------------------
def read_layer_map(path):
    with open(path) as lyt:
        text = lyt.read()
    layers = {}
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        layers[name] = (int(number), int(datatype))
    if not layers:
        cannot_check(f"no layer map in {path}")
    return layers


def main():
    if len(sys.argv) != 5:
        cannot_check("usage: views_readback.py LEF GDS LYT REPORT")
    lef_path, gds_path, lyt_path, report_path = sys.argv[1:]
    macro = read_lef(lef_path)
    layer_map = read_layer_map(lyt_path)
    problems = []
    lines = []

    layout = kdb.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        cannot_check(f"{gds_path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        cannot_check(f"{gds_path} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    def shapes(name):
        if name not in layer_map:
            cannot_check(f"layer {name} is not in the layer map")
        number, datatype = layer_map[name]
        index = layout.find_layer(number, datatype)
        return [] if index is None else list(top.shapes(index).each())

    # Outline
    width, height = macro["size"]
    outline = kdb.DBox(0, 0, width, height)
    bbox = top.dbbox()
    die_boxes = [shape.dbbox() for shape in shapes("DIEAREA")]
    lines.append(f"GDS top cell               {top.name}")
    lines.append(f"GDS bounding box           {bbox.left:.3f} {bbox.bottom:.3f} {bbox.right:.3f} {bbox.top:.3f} um")
    lines.append(f"LEF size                   {width:.3f} x {height:.3f} um")
    if top.name != macro["name"]:
        problems.append(f"GDS top cell {top.name} is not the LEF macro {macro['name']}")
    if bbox != outline:
        problems.append(f"GDS bounding box {bbox} is not the LEF outline {outline}")
    if die_boxes != [outline]:
        problems.append(f"GDS die area {die_boxes} is not the LEF outline {outline}")

    # Pins: every LEF pin shape is drawn as a pin shape, and every
    # label names a LEF pin and lies on one of its shapes.
    lef_layers = sorted({layer for pin in macro["pins"].values() for layer, _ in pin["rects"]})
    pin_shapes = {layer: [shape.dbbox() for shape in shapes(f"{layer}.PIN")] for layer in lef_layers}
    labels = {}
    for layer in lef_layers:
        for shape in shapes(f"{layer}.LABEL"):
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer, shape.dtext.x, shape.dtext.y))
    matched_shapes = 0
    for name, pin in sorted(macro["pins"].items()):
        for layer, rect in pin["rects"]:
            if any(box == rect for box in pin_shapes[layer]):
                matched_shapes += 1
            else:
                problems.append(f"LEF pin {name} shape {rect} on {layer} has no equal GDS pin shape")
        if name not in labels:
            problems.append(f"LEF pin {name} has no GDS label")
    for name, places in sorted(labels.items()):
        pin = macro["pins"].get(name)
        for layer, x, y in places:
            if pin is None:
                problems.append(f"GDS label {name} on {layer} names no LEF pin")
            elif not any(rect_layer == layer and rect.contains(kdb.DPoint(x, y)) for rect_layer, rect in pin["rects"]):
                problems.append(f"GDS label {name} at ({x:.3f}, {y:.3f}) on {layer} lies on no shape of its LEF pin")
    lef_shape_count = sum(len(pin["rects"]) for pin in macro["pins"].values())
    gds_shape_count = sum(len(boxes) for boxes in pin_shapes.values())
    signal = sum(1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    lines.append(f"LEF pins                   {len(macro['pins'])} ({signal} signal), {lef_shape_count} shapes on {' '.join(lef_layers)}")
    lines.append(f"GDS pin shapes             {gds_shape_count}, {matched_shapes} equal to a LEF pin shape")
    lines.append(f"GDS labels                 {sum(len(places) for places in labels.values())} naming {len(labels)} pins")
    if gds_shape_count != lef_shape_count:
        problems.append(f"the GDS has {gds_shape_count} pin shapes on the LEF's pin layers, the LEF {lef_shape_count}")

    lines.append("")
    lines.append(f"Mismatches: {len(problems)}")
    lines += [f"  {problem}" for problem in problems[:50]]
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    for problem in problems[:20]:
        print(f"views_readback: {problem}")
    if problems:
        print(f"views_readback: FAIL, {len(problems)} mismatches between the GDS and the LEF (see {report_path})")
        sys.exit(1)
    print("views_readback: PASS, the GDS agrees with the LEF outline and pins")


if __name__ == "__main__":
    main()
