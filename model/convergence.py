#!/usr/bin/env python3
# -------------------------------------------------------------------
# convergence.py  Fixed-point alignment against float and truth
# -------------------------------------------------------------------

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import generate_cases as cases
from reference_float import align_float
from rpu_model import align
from scenes import PlanarScene, corner_error, dequantize, translation

LOAD = 1.0 / 128


def pairs():
    road = cases.road_frames(3, (32, 124, 256, 64), boxes=[])
    yield "Road, no obstacles", road, 1
    yield "Road, no obstacles", road, 2
    workload = cases.road_frames(3, (32, 124, 256, 64))
    yield "Road, two obstacles", workload, 1
    yield "Road, two obstacles", workload, 2
    rois = [(96, 150, 128, 32), (110, 140, 128, 32), (47, 160, 128, 32)]
    origin = cases.road_frames(3, None, rois=rois)
    yield "Road, obstacles, ROI moved (-14, 10)", origin, 1
    yield "Road, obstacles, ROI moved (63, -20)", origin, 2
    motions = [np.eye(3), np.diag([1.05, 1.05, 1.0]), translation(3, 3, 128)]
    edges = cases.planar_frames(PlanarScene(seed=21), motions, (60, 60, 128, 32), nudge=(1.5, -1.0))
    yield "Plane, scale 1.05", edges, 1
    yield "Plane, shift (3, 3)", edges, 2
    scene = PlanarScene(seed=11, bands=(40, 103, 6))
    motions = [np.eye(3), translation(1.3, -0.8, 32) @ np.array([[1, 0, 0], [0, 1, 0], [0, -0.06, 1.0]])]
    stripes = cases.planar_frames(scene, motions, (40, 40, 32, 64), nudge=(1.0, 0.6))
    yield "Plane, stripes, h32 -0.06", stripes, 1


def main():
    header = ("Scene", "Size", "Valid", "Start", "Float", "Fixed", "Fixed-float", "Fixed-loaded")
    rows = []
    for name, frames, index in pairs():
        template = frames[index - 1]
        frame = frames[index]
        config = frame.config
        dox = template.config.roi_x - config.roi_x
        doy = template.config.roi_y - config.roi_y
        size = (config.width, config.height)
        start = dequantize(config.h)
        threshold = config.threshold / 256
        fixed = align(template.pixels, frame.pixels, config, dox, doy)
        plain = align_float(template.pixels, frame.pixels, start, dox, doy, threshold)[-1]
        loaded = align_float(template.pixels, frame.pixels, start, dox, doy, threshold, load=LOAD)[-1]
        result = dequantize(fixed.h)
        rows.append((name, "%d x %d" % size, str(fixed.trace[-1]["valid"]),
                     "%.2f" % corner_error(start, frame.truth, *size),
                     "%.2f" % corner_error(plain, frame.truth, *size),
                     "%.2f" % corner_error(result, frame.truth, *size),
                     "%.2f" % corner_error(result, plain, *size),
                     "%.3f" % corner_error(result, loaded, *size)))
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
