..
   -------------------------------------------------------------------
   model.rst  Reference model and test vectors of rpu
   -------------------------------------------------------------------

==================================
Licancabur-RPU reference model
==================================

1 Model
=======

The reference model in ``model/`` describes the block at its two
AXI4-Stream ports, beat for beat, and computes every value with the
integer arithmetic of section 3 of the design specification. It is
written in Python 3.11 with NumPy. Per-pixel work is vectorized over a
whole pass in 64-bit integers, whose largest intermediate (a 50-bit sum)
cannot overflow, and the solver runs on Python integers. A 256 x 64 frame
with its eight solving passes and final pass takes about 0.2 s.

The files are listed in the table below.

=============================  ==============================================================
File                           Content
=============================  ==============================================================
``model/rpu_model.py``         Ingest, frame roles, warp, sampler, Jacobian, accumulation, parallax, output packets, reset events
``model/rpu_solver.py``        Capture, scaling, elimination, back substitution and update of section 3.8
``model/reference_float.py``   Floating-point Gauss-Newton alignment on the same pixels
``model/scenes.py``            Synthetic road and planar scenes with known homographies
``model/generate_cases.py``    Writes the test vectors in ``tests/cases``
``model/convergence.py``       Prints the convergence table of section 4
=============================  ==============================================================

2 Coverage
==========

The model covers the parsing of configuration and pixel packets with every
error outcome of the interface specification, the frame roles and the
rules for a frame without a template, the origin offsets, the eight
Gauss-Newton passes and the solver, the final pass with its heights, the
leading and height packets, the status bits and the sequence number.

It has no notion of time. The output is the ordered list of beats, the
``solve_cycles`` field is written as 0, and backpressure, FIFO levels and
latency are left to the testbench. LANES changes no result, because every
sum is exact and its order does not matter.

Resets are events placed between input beats, and every beat fed to the
model before a pixel reset counts as accepted before it. A core reset
returns the model to its state after power-up. A pixel reset carries a
flag that tells whether the ingest read the last beat fed before the
reset reached it. The flag matters only when that beat ends a complete
frame: with the flag set the frame is processed and sent, and otherwise
it is dropped. Apart from that case, a pixel reset drops the frame in
flight by the rule of interface specification section 4.1: a frame whose
configuration packet has begun and whose pixel packet has not ended,
also when its configuration packet starts behind stray pixel beats.
Stray pixel beats (``tuser`` low outside a frame) are not a frame, and a
frame whose drop is already decided, such as one with a malformed
configuration packet, is not dropped again. A drop sets ``dropped`` and
clears the template. A pixel reset with no frame in flight changes
nothing but the ingest's state. Every pixel reset returns the ingest to
the state in which it discards beats until one has ``tuser`` high.

A frame with a template is solved for eight passes before its leading
packet is sent, and the next frame's pixels wait for its final pass. The
model therefore reports a drop that is decided while such a frame is
being solved, that is, before the ingest reads a pixel beat that it
writes for a later frame, in that frame's leading packet. Any other drop
is reported in the leading packet of the next frame that completes.

The model raises an error when a word of section 3 leaves its stated width
(``Nxq`` and ``Nyq`` 24 bits for every pixel, ``xr`` to ``yp`` 16 bits for
a valid pixel, each sum 50 bits), so a scene that breaks a format bound
stops the generator instead of yielding vectors.

3 Test vectors
==============

The vectors are made from synthetic scenes. The road scene is a textured
plane 1.3 m below a camera of 260-pixel focal length that moves forward
by 0.5 m and turns by 2 mrad per frame, with two boxes on the road (0.6
to 0.8 m high, 7.5 to 9.6 m ahead of the first camera position) that
break the plane and give large residuals. Each frame is rendered with
4 x 4 samples per pixel. The true homography follows from the two camera
poses and the road plane, and the prediction in each configuration
packet comes from a pose with an error of 1 to 2 cm forward and 0.5 to
2.5 mrad in yaw and pitch, 1 to 2.2 pixels at the ROI corners. The planar
scenes warp a noise texture by chosen homographies. They give the scale and shifts that push pixels off every
edge, the stripes with strong horizontal gradients in the outer rows of a
32 x 64 ROI, the flat grey image, and the strong projective warps with
checkerboard corners. The last frame of the projective case moves the ROI
origin by 63 pixels in x and y and warps the plane so that valid pixels in
the top rows reach abs(x') + abs(y') = 10 at D = 0.5. A checkerboard of single
pixels in the current frame there drives J7 past its clamp in most passes,
which sets ``jacobian_sat``.

The vectors are written from the repository root with the command below,
which takes about 5 s. The file format and the list of cases are given in
``tests/cases/README.rst``, which the same command writes.

::

   python3 model/generate_cases.py

4 Convergence
=============

The table below compares the homography after eight fixed-point passes
with the floating-point Gauss-Newton result on the same pixels and with
the true homography. Each figure is the largest distance, in template
pixels, between the four ROI corners mapped by the two homographies.
"Valid" counts the valid pixels of the last solving pass, "Start" is the
error of the prediction, "Float" and "Fixed" are the errors of the two
results against the truth, and "Fixed-float" is the distance between
them. "Fixed-loaded" compares with a floating-point run that adds
the solver's diagonal load of 2^-7, so it isolates the rounding of the
fixed-point formats. The table is printed by::

   python3 model/convergence.py

====================================  ========  =====  =====  =====  =====  ===========  ============
Scene                                 Size      Valid  Start  Float  Fixed  Fixed-float  Fixed-loaded
====================================  ========  =====  =====  =====  =====  ===========  ============
Road, no obstacles                    256 x 64  12648  2.18   0.15   0.15   0.06         0.057
Road, no obstacles                    256 x 64  12710  1.73   0.08   0.11   0.05         0.052
Road, two obstacles                   256 x 64  12680  2.18   0.53   0.51   0.05         0.047
Road, two obstacles                   256 x 64  12694  1.73   0.60   0.58   0.05         0.045
Road, obstacles, ROI moved (-14, 10)  128 x 32  1632   1.52   0.27   0.21   0.11         0.096
Road, obstacles, ROI moved (63, -20)  128 x 32  1020   1.06   0.07   0.10   0.09         0.088
Plane, scale 1.05                     128 x 32  3600   1.80   0.02   0.06   0.05         0.050
Plane, shift (3, 3)                   128 x 32  3472   1.80   0.00   0.04   0.04         0.044
Plane, stripes, h32 -0.06             32 x 64   1838   1.17   0.12   0.11   0.05         0.055
====================================  ========  =====  =====  =====  =====  ===========  ============

The fixed-point result stays within 0.11 pixel of the floating-point one
in every scene, and the diagonal load accounts for little of that
difference. Most of it comes from the warped coordinate's resolution of
1/16 pixel. On the road scenes without obstacles, the same floating-point
run with its coordinates truncated to 1/16 pixel ends within 0.005 pixel
of the fixed-point one. Against the
truth, the road scenes without obstacles and the planar scenes end within
0.2 pixel. The obstacles leave up to 0.6 pixel in both implementations.
That error grows with the threshold, because the robust weight still
gives a quarter of the weight to residuals up to four times the
threshold.
