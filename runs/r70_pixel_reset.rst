..
   -------------------------------------------------------------------
   r70_pixel_reset.rst  Pixel-reset mend and new layouts of six designs
   -------------------------------------------------------------------

=====================================================
R70 to R79: the pixel-reset mend and six new layouts
=====================================================

1 Cause
=======

Two faults were shown in the RTL of release 1.6, which every design
carries. First, the pixel reset's copy on clk_core
(``u_reset_copy_core``) is asserted asynchronously, and the core domain,
which keeps running, took it as data: the ingest's ``take``, ``state``,
``frame_dropped`` and ``prev_valid``, the FIFO's read pointer and
``out_valid``, and in B0 the ingest's gate enables. A fall of
``rst_pix_n`` between the deadlines of two of these paths lost a frame
with no ``dropped`` bit, and the next frame was solved against the wrong
template. Second, ``in_flight`` counted SKIP_PIXELS and any beat waiting
unread in IDLE, so a pixel reset with no frame in flight set
``dropped``, and behind a stray packet also took the next frame's
template. The design review table gives both as D1 and D2.

2 First fix and R70
===================

The first fix (commit 49b13fa) put one clk_core register behind the copy
and counted a frame in flight only when begun or when a configuration
beat waited in the FIFO, registered one cycle. All six designs were laid
out from it (R70, the changed designs from their patched copy for the
first time), and the sign-off command's structure, crossing and timing
checks passed on ``rpu`` and ``rpu-b0`` with the figures below.

==========  ========  ========  ===========  =========
Design      Setup     Hold      Shift setup  Port skew
==========  ========  ========  ===========  =========
``rpu``     +24.6 ps  +6.74 ps  +129.4 ps    23.8 ps
``rpu-b0``  +27.0 ps  +5.46 ps  +207.6 ps    33.3 ps
==========  ========  ========  ===========  =========

A review of the fix, which worked cases through the RTL and swept the
reset's time in a simulation of the ingest and FIFO (28,868 runs) and of
the whole block, found three faults (D3 to D5). The single register
sampled the copy's asynchronous assertion. A frame whose first
configuration beat was accepted up to 1.9 ns before the fall had not
crossed when the read side emptied, so it was lost with no ``dropped``
bit (a whole-block run with the fall 1,000 ps after the accepting edge).
A malformed configuration packet whose last beat was read in the reset's
first cycle was reported twice. Adding a second flop alone could not
close the first, because the write pointer's jump to zero would then
reach the read side one cycle before the reset.

3 Second fix and R71
====================

The second fix (commit 9ab3f6d) is the committed one. The copy feeds a
two-flop synchronizer of clk_core (``u_pix_reset_sync``), and the ingest
and the read side take the reset only from its output. A pixel reset no
longer moves the FIFO's write pointer. While it lasts, the read pointer
follows the synchronized write pointer, so every beat accepted before
the fall crosses and is discarded, and ``config_waiting``, unregistered
and open through the reset, makes any crossed beat with ``s_axis_tuser``
high count. ``reset_dropped`` limits a reset to one drop.

All six designs were laid out again (R71). The ECO stage's shift pass of
``rpu-1150`` stopped on the padding check::

   [WARNING DPL-0011] Padding check failed (1).
    hold19480
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The pass had resized an existing hold buffer, which the stage had locked
as unchanged, so legalization could not move it. The A designs' ECO
stage now locks only cells whose master is unchanged, as B0's already
did (commit a0395d6). The structure, crossing and timing checks then
passed on ``rpu-b0-1150`` (+18.4 ps setup, +6.59 ps hold), ``rpu-1150``
(+17.0 and +6.50 ps) and ``rpu-1150-eco1`` (+31.4 and +5.87 ps).

A second review re-ran the first review's sweeps on this RTL and added a
harness that checks each run against interface specification 4.1. No
functional fault was found. The first review's cases gave no failure on
the changed designs' copy or on B0's (1,122 runs of the early-beat case,
409 failing on the first fix; 2,108 of the double report, 29 failing on
the first fix), and sweeps of every frame phase, reset width, release
race, back-to-back and overlapping resets, both grades and a full FIFO
gave none beyond the cases of D7 and D8. Its three findings (D7 to D9)
were in the documents and are fixed there. The review also showed that
no simulation fails without the one-drop guard or the ``pix_reset`` term
of ``out_valid``, which matter only when a synchronizer takes a third
edge.

4 Tests and checks
==================

The run ``reset_pix_queued`` plays the new case ``reset_pix_stray``
after its own traffic, six segments of 32 x 8 frames with a pixel reset
between each two. On the RTL of release 1.6 (commit e5ebd7a) it fails at
its first reset::

   45986.923 ns ERROR output beat 173 of the run differs: [reset_pix_stray.1.out beat 0: expected 20000000000020001 got 20000000000020003]

and on the first fix (0f0f8ef) at the resets just after an accepted
configuration beat::

   ERROR reset_pix_stray: leading packet 18 (the frame solved as the reset met a crossing configuration beat) has dropped = 0, not 1
   ERROR reset_pix_stray: leading packet 20 (the frame solved as the reset met a beat 100 to 200 ps old) has dropped = 0, not 1

``make check-pixel-reset`` traces ``rst_pix_n`` through a netlist and
fails if a clk_core pin other than the D input of a pure register of the
reset is reached. On the synthesis of release 1.6's RTL it failed with
697 violations in the ingest and the FIFO's read side, for example::

   VIOLATION     u_ingest.frame_pending$_SDFFE_PP0P_/D clk_core: D cone also holds port rst_core_n, u_ingest.beat_count[0]$_SDFFE_PP0P_, ...

and on every final netlist of the runs below it passed with one register
in front (the synchronizer's first flop). Its negative case, a
hand-written netlist in which an ingest flop mixes the copy with
``s_axis_tvalid``, fails as it must.

5 Layouts
=========

The mend changes the RTL of both bases, so the first change's metal-only
edit, whose connection lists name release 1.3's nets, no longer applies.
``rpu-eco1`` and ``rpu-1150-eco1`` are laid out afresh from the change's
patched copy by the bases' flow, and every spare island is complete in
all six designs. The metal-only scripts stay in the tree and run at
commit 2a172e5.

``rpu``'s layout at commit 3d90b99 failed the rule report with six trunk
shapes below M5, two wires on ``clk_core`` and
``clknet_leaf_2_clk_core`` where a trunk track meets a grid via stack,
the case of review finding F1 that B0's route stage already handles.
Every design now takes that stage (commit 15f0590). ``rpu``'s route
reported 2 jogs after the detailed route and 0 after the first round,
and its rule report is clean. ``rpu-1150`` and the changed designs had
no jog, and their final DEFs at 15f0590 equal those of 3d90b99 bit for
bit. B0's stages did not change.

A fresh clone of 3d90b99 with an empty build folder built all six
layouts (``make eco``, three at a time); each final DEF equalled the one
built in the working tree.

6 Sign-off runs
===============

Each design was signed off alone with ``make signoff
SIGNOFF_FLAGS=--record GRADE=G`` at 8 threads, one whole sign-off at a
time with ``free`` checked before each. R72 ran in the working tree at
3d90b99. R73 to R77 ran in the fresh clone, R73 at 3d90b99 and the A
designs after the clone was moved to 15f0590, where ``make signoff``
routed them again. The sign-off command refused ``--record`` together
with ``--release`` (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), so these runs apply
the normal bars and write the record, and their record check is not
applicable. R78 signed off ``rpu-b0`` again in the clone at 15f0590:
SIGNOFF PASS with 29 checks and every own check, a final DEF equal to
R72's (SHA-256 prefix 6fddf51c) and recorded figures equal to R72's row
for row. R79 then ran ``make signoff SIGNOFF_FLAGS=--release
GRADE=rpu-b0`` in the clone at 5d26b88, which adds records and documents
to 15f0590: SIGNOFF PASS with 30 checks, the record check among them (19
of 19 figures within 2% of R72's record), and every own check passed. No
other design had a run with the release bars. The verdicts and main
figures are given in the table below.
Skew is the own targets check's, at SS with the SRAM clock pins; port
skew, power and IR drop are the sign-off command's.

=====  =================  ==========  =========  =========  ========  =========  =========  ======
Run    Design             Verdict     Setup      Hold       Skew      Port skew  Power      IR
=====  =================  ==========  =========  =========  ========  =========  =========  ======
R72    ``rpu-b0``         PASS 29     +30.1 ps   +7.04 ps   56.1 ps   28.7 ps    45.19 mW   0.80%
R73    ``rpu-b0-1150``    PASS 29     +18.4 ps   +6.59 ps   55.4 ps   36.5 ps    47.14 mW   0.70%
R74    ``rpu``            PASS 28     +14.7 ps   +7.76 ps   48.9 ps   25.3 ps    73.02 mW   1.16%
R75    ``rpu-1150``       PASS 28     +17.0 ps   +6.50 ps   46.2 ps   21.2 ps    77.39 mW   1.21%
R76    ``rpu-eco1``       PASS 29     +27.1 ps   +6.02 ps   47.0 ps   17.7 ps    73.82 mW   1.25%
R77    ``rpu-1150-eco1``  PASS 29     +31.4 ps   +5.87 ps   71.7 ps   26.2 ps    77.69 mW   1.29%
=====  =================  ==========  =========  =========  ========  =========  =========  ======

Every own check passed in each run: the rule report (0 trunk, 0
reserved-track and 0 padding violations), the scan shift through all
eight chains (13,967 scan flops in the bases, 13,968 in the changed
designs and 13,973 in the B0 designs), the four-state reset check on the
RTL and the synthesized netlist, the pixel-reset check on the final
netlist (one register in front), the targets check (9 of 9), the pin
comparison (126 pins equal to release 1.1's list), the spare check
(every island complete) and, in R72 and R73, the SRAM gate check and the
lockstep check (12 of 12 runs). ``make check-scripts-negative
GRADE=rpu-b0`` saw every own check fail on its bad input, the
pixel-reset check included.

In every design the sign-off command's RTL check passed with a note that
part of its proof rests on simulation: compare points in the accumulator
lanes' product registers were compared over 20,000 random cycles rather
than proved. The counts are given in the table below.

=====  =================  ============================  ==============
Run    Design             Compare points on simulation  Compare points
=====  =================  ============================  ==============
R72    ``rpu-b0``         1,266                         42,956
R73    ``rpu-b0-1150``    1,258                         42,961
R74    ``rpu``            1,267                         42,935
R75    ``rpu-1150``       1,264                         42,936
R76    ``rpu-eco1``       1,268                         42,940
R77    ``rpu-1150-eco1``  1,261                         42,940
=====  =================  ============================  ==============

7 Before and after
==================

The table below sets each design's record figures of release 1.6 (R64 to
R69) beside this release's.

=================  ======  =====  =====================  =====================  ===================  =================
Design             Before  After  Setup                  Hold                   Power                Synthesis cells
=================  ======  =====  =====================  =====================  ===================  =================
``rpu-b0``         R64     R72    +20.9 ps / +30.1 ps    +7.05 ps / +7.04 ps    45.5 mW / 45.2 mW    67,738 / 67,337
``rpu-b0-1150``    R65     R73    +20.3 ps / +18.4 ps    +6.0 ps / +6.59 ps     47.2 mW / 47.1 mW    67,838 / 69,082
``rpu``            R66     R74    +13.8 ps / +14.7 ps    +7.9 ps / +7.76 ps     73.5 mW / 73.0 mW    66,705 / 66,800
``rpu-1150``       R67     R75    +22.3 ps / +17.0 ps    +6.9 ps / +6.50 ps     76.9 mW / 77.4 mW    67,477 / 67,001
``rpu-eco1``       R68     R76    +13.8 ps / +27.1 ps    +7.9 ps / +6.02 ps     73.5 mW / 73.8 mW    66,425 / 66,722
``rpu-1150-eco1``  R69     R77    +22.3 ps / +31.4 ps    +6.9 ps / +5.87 ps     76.9 mW / 77.7 mW    67,287 / 67,454
=================  ======  =====  =====================  =====================  ===================  =================

8 Hand-off checks and CI
========================

``make abstract-compare`` found each design's LEF abstract equal to
release 1.1's byte for byte. ``make views-readback GRADE=rpu`` passed.
``make tready-paths`` gave the worst ``m_axis_tready`` setup and hold
paths given in the README. ``make power-modes`` estimated idle and shift
power on the four designs with ``rpu-eco1``'s function
(runs/r72_power_modes.txt). CI (``.ci/run`` in a fresh clone of a581c62,
empty HOME, 4 threads) passed 13 of 13 steps in 22.3 minutes, beside
R74.

Not run on the new layouts: the SDC read-back, the trial chip, the SRAM
paths and the proofs of B0's changed modules. ``make power-groups`` split
the power of R72 and R73 by unit and kind beside R76 and R77
(runs/r72_power_groups.txt). Only ``rpu-b0`` had a run with the release
bars (R79).
