#!/usr/bin/env python3
# -------------------------------------------------------------------
# generate_cases.py  Writes the testbench vectors in tests/cases
# -------------------------------------------------------------------

import argparse
import dataclasses
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from rpu_model import RpuModel, STATUS_NAMES
from scenes import (Box, Pose, RoadScene, PlanarScene, road_sequence, planar_sequence,
                    scaling, translation, projective, to_image)

ROOT = pathlib.Path(__file__).resolve().parent.parent
IN_END = "FFFFFFFFF"
OUT_END = "FFFFFFFFFFFFFFFFF"

# -------------------------------------------------------------------
# Beats
# -------------------------------------------------------------------


def config_beats(config, length=12):
    words = config.words()
    words = (words + [0] * length)[:length]
    return [(1, index == length - 1, word) for index, word in enumerate(words)]


def pixel_beats(pixels, length=None):
    words = [int(word) for word in np.ascontiguousarray(pixels).reshape(-1).view("<u4")]
    if length is not None:
        words = (words * (length // len(words) + 1))[:length]
    return [(0, index == len(words) - 1, word) for index, word in enumerate(words)]


def frame_beats(frame):
    return config_beats(frame.config) + pixel_beats(frame.pixels)


def with_config(frame, **changes):
    return dataclasses.replace(frame, config=dataclasses.replace(frame.config, **changes))


# -------------------------------------------------------------------
# Scenes
# -------------------------------------------------------------------

BOXES = [Box((0.5, 0.7, 9.0), (1.3, 1.3, 9.6)), Box((-2.2, 0.5, 7.5), (-1.2, 1.3, 8.3))]
PREDICTION_ERRORS = [
    Pose(),
    Pose(z=0.02, yaw=0.0025, pitch=-0.0015),
    Pose(z=-0.015, yaw=-0.002, pitch=0.0015),
    Pose(z=0.01, yaw=0.0015, pitch=0.001),
    Pose(z=-0.02, yaw=-0.001, pitch=-0.002),
    Pose(z=0.015, yaw=0.002, pitch=0.0005),
]
THRESHOLD = 8 * 256


def road_frames(count, roi, step=0.5, boxes=BOXES, start=0.0, rois=None, **options):
    scene = RoadScene(boxes=boxes)
    poses = [Pose(z=start + step * index, yaw=0.002 * index) for index in range(count)]
    errors = (PREDICTION_ERRORS * (count // len(PREDICTION_ERRORS) + 1))[:count]
    return road_sequence(scene, poses, errors, rois or [roi] * count,
                         threshold=options.pop("threshold", THRESHOLD), **options)


def planar_frames(scene, motions, roi, nudge=(0.4, -0.3), rois=None, **options):
    predictions = [translation(nudge[0], nudge[1], roi[2]) @ motion for motion in motions]
    predictions[0] = motions[0]
    return planar_sequence(scene, motions, predictions, rois or [roi] * len(motions), **options)


# -------------------------------------------------------------------
# Cases
# -------------------------------------------------------------------

ROI_SMALL = (128, 134, 64, 16)

# Reset, drop and status cases run on a narrower ROI, which halves the
# pixel part of every solving pass and keeps the bench within its time.
ROI_NARROW = (128, 134, 32, 16)
ROI_STRAY = (128, 134, 32, 8)
ROI_FAR = (2128, 134, 32, 8)


def case_workload():
    frames = road_frames(3, (32, 124, 256, 64))
    return [sum((frame_beats(frame) for frame in frames), [])], []


def case_stalls():
    frames = road_frames(4, ROI_SMALL)
    changes = [
        dict(foe_x=frames[0].config.foe_x, foe_y=frames[0].config.foe_y, camera_h=1300, threshold=8 * 256),
        dict(foe_x=frames[1].config.foe_x - 40, foe_y=frames[1].config.foe_y + 24, camera_h=1450,
             threshold=6 * 256),
        dict(foe_x=frames[2].config.foe_x + 56, foe_y=frames[2].config.foe_y - 16, camera_h=1180,
             threshold=11 * 256 + 128),
        dict(foe_x=32 * 16 + 5, foe_y=8 * 16 - 3, camera_h=1600, threshold=0),
    ]
    frames = [with_config(frame, **change) for frame, change in zip(frames, changes)]
    return [sum((frame_beats(frame) for frame in frames), [])], []


def case_reset_pix():
    frames = road_frames(5, ROI_NARROW)
    cut = pixel_beats(frames[2].pixels)
    before = frame_beats(frames[0]) + frame_beats(frames[1]) + config_beats(frames[2].config)
    before += cut[:len(cut) // 2]
    after = frame_beats(frames[3]) + frame_beats(frames[4])
    return [before, after], [("reset_pix", False)]


def case_reset_pix_late():
    frames = road_frames(5, ROI_NARROW)
    before = frame_beats(frames[0]) + frame_beats(frames[1]) + frame_beats(frames[2])
    after = frame_beats(frames[3]) + frame_beats(frames[4])
    return [before, after], [("reset_pix", True)]


def case_reset_pix_queued():
    # Sizes alternate so that the first five frames have no template and
    # fill the output with leading packets while tready is held low.
    rois = [(128, 134, 32, 8), (128, 134, 32, 16)] * 2 + [(128, 134, 32, 8)] * 4
    frames = road_frames(8, None, rois=rois)
    before = sum((frame_beats(frame) for frame in frames[:6]), [])
    after = frame_beats(frames[6]) + frame_beats(frames[7])
    return [before, after], [("reset_pix", False)]


def case_reset_pix_stray():
    # Frames 0 to 5 share an origin, frames 6 to 8 lie 2,000 pixels to the
    # right, and frames 9 to 19 return. Frame 2 is a short configuration
    # packet, frame 11 a configuration packet cut by the reset, and frames
    # 14 and 17 send the first beat of theirs alone.
    rois = [ROI_STRAY] * 6 + [ROI_FAR] * 3 + [ROI_STRAY] * 11
    frames = road_frames(len(rois), None, rois=rois)

    # Reset with the short packet's frame dropped and its pixels due
    first = frame_beats(frames[0]) + frame_beats(frames[1]) + config_beats(frames[2].config, 11)

    # Reset over stray pixel beats that wait behind a complete frame
    second = sum((frame_beats(frame) for frame in frames[3:8]), [])
    second += pixel_beats(frames[7].pixels, 20)

    # Reset over a configuration packet that waits behind stray beats
    third = sum((frame_beats(frame) for frame in frames[8:11]), [])
    third += pixel_beats(frames[10].pixels, 5) + config_beats(frames[11].config)

    # Resets just after the first beat of a configuration packet
    fourth = frame_beats(frames[12]) + frame_beats(frames[13]) + config_beats(frames[14].config)[:1]
    fifth = frame_beats(frames[15]) + frame_beats(frames[16]) + config_beats(frames[17].config)[:1]

    sixth = frame_beats(frames[18]) + frame_beats(frames[19])
    segments = [first, second, third, fourth, fifth, sixth]
    events = [("reset_pix", True), ("reset_pix", False), ("reset_pix", False), ("reset_pix", True), ("reset_pix", True)]
    return segments, events


def case_reset_core():
    frames = road_frames(5, ROI_NARROW)
    interrupted = config_beats(frames[2].config)
    before = frame_beats(frames[0]) + frame_beats(frames[1]) + interrupted[:5]
    after = interrupted[5:] + pixel_beats(frames[2].pixels)
    after += frame_beats(frames[3]) + frame_beats(frames[4])
    return [before, after], [("reset_core", None)]


def case_malformed():
    frames = road_frames(8, ROI_SMALL)
    good = frames[0]
    beats = frame_beats(good)
    beats += config_beats(frames[1].config, 11) + pixel_beats(frames[1].pixels)
    beats += config_beats(frames[1].config, 13) + pixel_beats(frames[1].pixels)
    for width, height in ((28, 16), (260, 16), (66, 16), (64, 7), (64, 65), (0, 0)):
        bad = with_config(frames[1], width=width, height=height)
        beats += config_beats(bad.config) + pixel_beats(frames[1].pixels)
    beats += config_beats(frames[2].config) + pixel_beats(frames[2].pixels, 255)
    beats += config_beats(frames[2].config) + pixel_beats(frames[2].pixels, 257)
    beats += config_beats(frames[2].config) + config_beats(frames[3].config) + pixel_beats(frames[3].pixels)
    beats += pixel_beats(frames[4].pixels, 20)
    beats += config_beats(frames[4].config, 1) + pixel_beats(frames[4].pixels)
    beats += pixel_beats(frames[4].pixels, 1)
    beats += frame_beats(frames[4]) + frame_beats(frames[5])
    return [beats], []


def case_small():
    beats = []
    for roi in ((144, 128, 32, 8), (60, 134, 200, 16)):
        for frame in road_frames(2, roi):
            beats += frame_beats(frame)
    scene = PlanarScene(seed=11, bands=(40, 103, 6))
    motions = [np.eye(3), translation(1.3, -0.8, 32) @ projective(0.0, -0.06)]
    for frame in planar_frames(scene, motions, (40, 40, 32, 64)):
        beats += frame_beats(frame)
    return [beats], []


def case_origin():
    rois = [(96, 150, 64, 16), (110, 140, 64, 16), (47, 160, 64, 16), (111, 150, 64, 16),
            (100, 163, 64, 16)]
    frames = road_frames(5, None, rois=rois)
    return [sum((frame_beats(frame) for frame in frames), [])], []


def case_edges():
    motions = [np.eye(3), scaling(1.05), translation(3, 3, 32), translation(-3, -3, 32),
               translation(3, -3, 32), translation(-3, 3, 32)]
    frames = planar_frames(PlanarScene(seed=21), motions, (60, 60, 32, 16))
    beats = sum((frame_beats(frame) for frame in frames), [])
    # A shear beyond the Q3.20 range of h12 on a flat strip: the centre rows stay inside the ROI,
    # and the solver drives h12 from the prediction into its saturation.
    shear = np.array([[1.0, 8.1, 0.0], [0.0, 1.0, 0.0], [0.0, 0.0, 1.0]])
    start = np.array([[1.0, 7.9, 0.0], [0.0, 1.0, 0.0], [0.0, 0.0, 1.0]])
    strip = (20, 20, 256, 8)
    sheared = planar_sequence(PlanarScene(seed=23), [np.eye(3), shear], [np.eye(3), start], [strip] * 2)
    beats += sum((frame_beats(frame) for frame in sheared), [])
    return [beats], []


def case_projective():
    roi = (50, 50, 32, 64)
    shifted = (113, 113, 32, 64)
    first = projective(0.25, 0.12)
    second = projective(-0.22, -0.14)
    back = np.linalg.inv(second @ first)
    # The last frame is offset by (63, 63) and warped so that valid pixels reach |x'| + |y'| = 10
    # at |y| = 2 and D = 0.5. A one-pixel checkerboard there saturates J7.
    far = np.array([[0.85, 0, 1.45], [0, 1, 4.86], [0, 0.248, 1.0]])
    scene = PlanarScene(seed=31, corners=(50, 50, 81, 113, 8),
                        grid=(to_image(far, *roi), (58, 46, 86, 56)))
    motions = [np.eye(3), first, second, back / back[2, 2], far]
    frames = planar_frames(scene, motions, roi, nudge=(0.3, 0.2), rois=[roi] * 4 + [shifted])
    return [sum((frame_beats(frame) for frame in frames), [])], []


def case_flat():
    motions = [np.eye(3)] * 3
    frames = planar_frames(PlanarScene(flat=128), motions, (0, 0, 32, 16))
    return [sum((frame_beats(frame) for frame in frames), [])], []


def case_dropped():
    frames = road_frames(5, ROI_NARROW)
    short = len(pixel_beats(frames[2].pixels)) * 25 // 32
    beats = frame_beats(frames[0]) + frame_beats(frames[1])
    beats += config_beats(frames[2].config) + pixel_beats(frames[2].pixels, short)
    beats += frame_beats(frames[3]) + frame_beats(frames[4])
    return [beats], []


CASES = {
    "workload":         (case_workload, "Three 256 x 64 road frames with two obstacles"),
    "stalls":           (case_stalls, "Four 64 x 16 road frames, FOE, camera height and threshold change"),
    "reset_pix":        (case_reset_pix, "Pixel reset inside the third frame's pixel packet"),
    "reset_pix_late":   (case_reset_pix_late, "Pixel reset after the third frame's last pixel beat was read"),
    "reset_pix_queued": (case_reset_pix_queued, "Pixel reset while a complete frame and the next one's beats wait"),
    "reset_pix_stray":  (case_reset_pix_stray, "Pixel resets after a short configuration packet, over stray beats and after one configuration beat"),
    "reset_core":       (case_reset_core, "Core reset inside the third frame's configuration packet"),
    "malformed":        (case_malformed, "Bad lengths and sizes, misplaced packets, then good frames"),
    "small":            (case_small, "32 x 8, 200 x 16 and 32 x 64 frames, size changes"),
    "origin":           (case_origin, "ROI origin moves within 63 pixels, then by 64"),
    "edges":            (case_edges, "Scale 1.05 and 3-pixel shifts push pixels off every edge"),
    "projective":       (case_projective, "Strong h31 and h32 with checkerboard corners"),
    "flat":             (case_flat, "Flat grey frames, no gradient"),
    "dropped":          (case_dropped, "Frame dropped by a short pixel packet"),
}

# -------------------------------------------------------------------
# Model run and files
# -------------------------------------------------------------------


def run_case(segments, events):
    model = RpuModel()
    outputs = []
    for index, beats in enumerate(segments):
        start = len(model.output)
        for tuser, tlast, data in beats:
            model.beat(tuser, tlast, data)
        event, boundary_read = events[index] if index < len(events) else (None, None)
        if event == "reset_pix":
            model.reset_pix(boundary_read)
        else:
            model.finish()
        outputs.append(model.output[start:])
        if event == "reset_core":
            model.reset_core()
    return outputs, model.frames


def write_hex(path, lines, end):
    path.write_text("".join(line + "\n" for line in lines) + end + "\n")


def write_trace(path, frames):
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = []
    for number, (config, result) in enumerate(frames):
        lines.append(f"frame {number} {config.width}x{config.height} status {result.status:#04x}")
        for index, step in enumerate(result.trace):
            lines.append(f"  pass {index} valid {step['valid']} floor {int(step['floor'])}")
            lines.append("    h     " + " ".join(str(value) for value in step["h"]))
            lines.append("    sums  " + " ".join(str(value) for value in step["sums"]))
            lines.append("    delta " + " ".join(str(value) for value in step["delta"]))
        lines.append("  final " + " ".join(str(value) for value in result.h))
    path.write_text("\n".join(lines) + "\n")


def describe(frames):
    notes = []
    for config, result in frames:
        flags = [name for bit, name in enumerate(STATUS_NAMES) if result.status >> bit & 1]
        notes.append(f"{config.width}x{config.height}" + (f" ({', '.join(flags)})" if flags else ""))
    return notes


README = """\
..
   -------------------------------------------------------------------
   README.rst  Generated test vectors of rpu
   -------------------------------------------------------------------

=================
rpu test vectors
=================

The files in this folder are generated by ``model/generate_cases.py``
from the reference model in ``model/`` and must not be edited by hand.
They are rewritten from the repository root with::

   python3 model/generate_cases.py

Each case NAME has one file pair per segment SEG, where a segment is the
traffic between two resets. ``NAME.SEG.in.hex`` holds one input beat per
line as nine hex digits (bit 33 ``tuser``, bit 32 ``tlast``, bits 31:0
``tdata``) and ends with the line ``FFFFFFFFF``. ``NAME.SEG.out.hex``
holds one expected output beat per line as 17 hex digits (bit 65
``tuser``, bit 64 ``tlast``, bits 63:0 ``tdata``) and ends with
``FFFFFFFFFFFFFFFFF``. The ``solve_cycles`` field of each leading packet
is written as 0.

Segment 0 of every case starts after a reset of both domains. In the
reset cases each later segment is the traffic sent after a reset between
two segments. For ``reset_core`` that is a core reset, and segment 1
starts with the tail of a configuration packet, which is dropped as a
short packet. For ``reset_pix`` it is a pixel reset before the ingest has
read the third frame's last pixel beat, which drops that frame, and for
``reset_pix_late`` a pixel reset after it. In ``reset_pix_queued`` the
pixel reset comes while the fifth frame waits complete for its processing
and the sixth frame's first beats wait in the input FIFO, so the sixth
frame is dropped.

``reset_pix_stray`` has six segments of 32 x 8 frames with a pixel reset
between each two. Segment 0 ends with a configuration packet of 11 beats,
which is dropped while the frame before it is solved. The first reset
comes after that frame's heights, with no frame in flight, and sets no
status bit. Segments 1 and 2 end with stray pixel beats that wait unread
in the input FIFO behind a complete frame, while the output is stalled.
The second reset drops nothing, so the next frame keeps its template. At
the third reset the configuration packet of a further frame waits behind
the stray beats, and that frame is dropped.

Segments 3 and 4 each end with two complete frames, the second solved
against the first, and the first beat of a further configuration packet.
The fourth and fifth resets fall less than one clk_core period after the
clk_pix edge that accepts that beat, 300 to 850 ps after it at the fourth
and 100 to 200 ps at the fifth, so the beat reaches the core domain only
after the fall. Its frame is in flight and is dropped. The drop is decided
while the frame ahead of it is still being solved, so that frame's leading
packet is the first one after the reset and carries ``dropped``, and the
first frame after the reset has no template. The source sends no beat of
an interrupted packet after these resets.

The model gives the ``dropped`` bit to the leading packet of a frame with
a template when the drop is decided before the ingest reads the next
pixel beat, because that frame is still being solved then, and otherwise
to the next frame that it completes. In ``reset_pix_queued`` the
testbench moves the bit to the first leading packet that enters the output
FIFO after the reset. Sequence numbers continue across a pixel reset.

The cases are listed in the table below, with the frames that reach the
output in order and the status bits of their leading packets.

{table}
"""


def main():
    parser = argparse.ArgumentParser(description="Write the rpu test vectors")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--trace", help="folder for per-pass sums, updates and homographies")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    rows = []
    for name in arguments.cases:
        started = time.time()
        build, summary = CASES[name]
        segments, events = build()
        outputs, frames = run_case(segments, events)
        for index, (beats, output) in enumerate(zip(segments, outputs)):
            write_hex(folder / f"{name}.{index}.in.hex",
                      [f"{tuser << 33 | tlast << 32 | data:09X}" for tuser, tlast, data in beats], IN_END)
            write_hex(folder / f"{name}.{index}.out.hex", [f"{beat:017X}" for beat in output], OUT_END)
        if arguments.trace:
            write_trace(pathlib.Path(arguments.trace) / f"{name}.trace.txt", frames)
        frames_text = ", ".join(describe(frames))
        rows.append((name, str(len(segments)), summary, frames_text))
        print(f"{name:<17} {len(segments)} segment(s) {sum(map(len, segments)):6d} in "
              f"{sum(map(len, outputs)):6d} out  {time.time() - started:5.1f} s  {frames_text}")

    if set(arguments.cases) == set(CASES):
        headers = ("Case", "Segments", "Content", "Frames out")
        widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(4)]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
        lines += ["  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip() for row in rows]
        lines.append(rule)
        (folder / "README.rst").write_text(README.format(table="\n".join(lines)))


if __name__ == "__main__":
    main()
