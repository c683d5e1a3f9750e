..
   -------------------------------------------------------------------
   r31_spares.rst  Runs R31 to R33, spare cells in both designs
   -------------------------------------------------------------------

=====================================
R31 to R33: spare cells in the base
=====================================

1 Change
========

Release 1.3 adds spare cells to the base layers of ``rpu`` and
``rpu-1150`` (specification, section 11). ``flow/lib/spare_grid.tcl``
puts 32 islands on a 10 x 5 grid over the core and two reduced islands
in each SRAM channel, and ``flow/lib/spares.tcl`` builds them after the
scan swap and before global placement: 709 spares and 176 tie cells,
106.8 um2, placed FIRM. Both designs now take release 1.1's die as
numbers and every signal pin from ``flow/rpu/pins.txt``, so that the
spares move no pin of ``rpu`` (review finding S1). The RTL, the netlists
(SHA-256 3d06af02... and a55940a9..., as in release 1.2) and the
constraints did not change.

Two first attempts at the floorplan failed before any run was kept:

* Each island sat under a placement blockage, with one free site between
  all its cells. The legalizer's check then failed the placement stage
  with ``Placed in rows check failed (885)`` (every spare inside a
  blockage) and ``Padding check failed (69)``, because two padded
  spares one site apart share that site as padding. The blockages were
  dropped, and each padded spare now takes a free site on either side of
  its own, which the legalizer keeps free as it does for any padded cell.
* The scan stitch stopped on ``flop_root`` of a spare flop with no clock:
  the clock pin of the scan flop and the clock gate is of type CLOCK, not
  SIGNAL, and was skipped by the tie and clock connection. Both types are
  taken now.

2 First layouts with spares (R31)
=================================

R31 is the first layout of each design with spares, built in the working
tree: ``rpu`` from the flow of commit 30a3466, whose island centres
differ by a site in some islands from the later ``spare_grid.tcl``, and
``rpu-1150`` from commit 3ff0c6d, whose layout R33 repeats bit for bit
(DEF 1c2c3f37...). Before any closure work the sign-off command's
structure, equivalence and RTL checks ran on both with ``--only``
(review finding S5). The lines below are from ``rpu``::

   PASS  structure    6 of 6 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 92 s
           note: compared only with scan_en = 0
   PASS  rtl          7 of 7 items passed, 742 s
           note: not a full proof: 1261 of 42929 compare points rest on 20000 random cycles
   SIGNOFF PARTIAL rpu (not signed off): 3 passed

``rpu-1150`` gave the same three passes (structure 6 of 6, equiv 6 of 6,
rtl 7 of 7 with 1,270 of 42,930 points on random cycles). No
``[[allow]]`` entry was needed: the structure check reports no constant
output on the tied spares, because their outputs drive no net, and the
spare flops are unobservable with ``scan_en`` at 0 under the existing
inserted-scan entry. A second partial run on ``rpu``'s R31 layout passed
placement (4 of 4), LVS (7 of 7), electrical (13 of 13), gatesim (24 of
24), DRC (3 of 3) and routing (6 of 6). The equivalence step of CI proved
the placed netlist with its spares equal to the RTL (EQUIVALENT, with
``scan_en`` held at 0), and the early sign-off on the placed DEF passed.

3 Closure (R32 and R33)
=======================

A clean checkout of commit b22951c ran ``make signoff
SIGNOFF_FLAGS=--record`` for ``rpu`` (R32) and then ``rpu-1150`` (R33),
with no change to the flow after R31 beyond the island centres moving
into ``spare_grid.tcl``. Both ended::

   SIGNOFF PASS rpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpu-1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed: the rule report (0 trunk, 0 reserved-track
and 0 padding violations), the scan shift through all eight chains
(13,965 scan flops, the 72 spare flops included), the four-state reset
check, the targets check (9 of 9), the pin comparison and the spare
check (40 islands complete, the farthest standard cell 29.9 um from an
island). The table below sets the figures beside release 1.2's R29 and
R30, which repeat R23 and R26.

======================================  =========  =========  =========  =========
Figure                                  R29 rpu    R32 rpu    R30 grade  R33 grade
======================================  =========  =========  =========  =========
Setup slack, SS, func                   +28.8 ps   +13.8 ps   +10.2 ps   +22.3 ps
Setup slack, SS, shift                  +197.1 ps  +181.5 ps  +179.1 ps  +110.6 ps
Hold slack, FF (both modes)             +6.1 ps    +7.9 ps    +7.3 ps    +6.9 ps
clk_core skew (own check)               46.1 ps    44.6 ps    42.4 ps    51.7 ps
Starting utilization, logic alone       51.6%      51.6%      51.9%      51.9%
Starting utilization, with spares       --         51.9%      --         52.2%
Final standard cells                    78,124     79,944     --         79,574
SLVT share                              14.7%      11.9%      13.0%      13.1%
Global-route overflow (tracks)          1          3          4          8
Router DRC                              0          0          0          0
Workload power, TT                      73.5 mW    73.5 mW    77.0 mW    76.9 mW
IR drop, VSS / VDD                      1.16/0.92  1.16/1.01  1.21/0.97  1.21/1.16
Design area (flow)                      23,646     23,700     23,611     23,756
======================================  =========  =========  =========  =========

Placement and global route were judged before detailed routing. The
flow's worst setup slack at SS after each stage's repair is given in the
table below, from the build logs of R32 and R33 and of a build of
release 1.2 (commit 7c5da9e) on the same machine, which repeats R29's
and R30's DEFs. The route column is after the repair at global route,
before detailed routing.

=========  ==========  ==========  ==========  ==========  ==========
Run        Placement   Clock tree  Route       ECO         ECO hold
=========  ==========  ==========  ==========  ==========  ==========
R29 rpu    +20.5 ps    +20.2 ps    +29.0 ps    +17.3 ps    +6.2 ps
R32 rpu    -110.0 ps   -67.3 ps    +23.7 ps    +14.0 ps    +8.0 ps
R30 grade  +17.9 ps    +22.7 ps    +12.1 ps    +12.1 ps    +7.3 ps
R33 grade  +16.7 ps    +22.0 ps    +16.5 ps    +16.5 ps    +6.9 ps
=========  ==========  ==========  ==========  ==========  ==========

In R32 the timing-driven placement left ``rpu`` at -648.9 ps before
repair, against -502.4 ps in R29, on the same crossing from the solver
into the warp's accumulators. The repair at placement then judged the
target out of reach and stopped early at -119.6 ps (``RSZ-9960``, the
warning ``Unable to repair all setup violations``), and the repair after
the clock tree and at global route brought it to +23.7 ps with no
overflow short of real tracks, so detailed routing started with timing
met. The grade placed as before. The stages of the flow were not
changed for this, because the routed result met and any change would
redo both records.

The 20 worst setup endpoints at SS and the 10 worst hold endpoints at FF
of each mode were timed by ``make worst-paths`` on sign-off's netlist and
parasitics with the hand-off SDCs, for R32 and R33 and, from a checkout
of release 1.2 (commit 7c5da9e) with sign-off's parasitics of that
layout, for R29 and R30. The groups below are by start and end
registers, with the count of endpoints among the 20 and their slack.

=====================================================  ================  ================
``rpu``, functional setup at SS                        R29               R32
=====================================================  ================  ================
Solver ``held`` registers to the warp's ``pixel_acc``  8, +28.8 to 42.7  6, +16.1 to 39.5
Solver ``held`` registers to the warp's ``row_acc``    --                4, +13.8 to 35.0
Reciprocal stages, divisor or remainder to remainder   8, +37.5 to 44.6  1, +29.8
Sampler to Jacobian gradient products                  2, +42.7 to 44.5  2, +32.1 to 39.1
Accumulator lane, ``right`` to ``part_low``            --                2, +33.1 to 33.2
Jacobian terms (projective, affine)                    --                3, +34.0 to 39.6
Sequencer camera height to parallax numerator          --                1, +34.2
Sampler corners to gradient or residual                2, +42.8 to 44.9  1, +38.8
=====================================================  ================  ================

The worst group of ``rpu`` is the one that has limited it since R14: the
solver's ``held`` registers, clocked 349 ps late behind the solver's and
the element's clock gates, into the warp's accumulators 240 um west,
which are clocked 308 ps late. In R32 its worst path crosses with a
BUFx6f of RVT driving 36.5 fF and an INVx2 of 93 ps input slew that
takes 111 ps. The flow repairs
setup only until the path meets, and the flow's own figure after the ECO
was +14.0 ps (R29's +17.3 ps), so the placement around the islands left
this crossing 15 ps slower without a miss.

=====================================================  ================  ================
``rpu-1150``, functional setup at SS                   R30               R33
=====================================================  ================  ================
Jacobian ``second_xr`` and ``second_yr`` to affine     8, +10.2 to 29.5  --
Sampler to Jacobian gradient products                  7, +22.3 to 29.8  4, +24.7 to 34.3
Reciprocal stage 8 to the warp's coordinate products   2, +28.3 to 29.7  --
Reciprocal stages, remainder or divisor to remainder   --                4, +22.3 to 35.4
Accumulator lanes to ``part_low``/``part_high``        3, +28.6 to 29.9  8, +29.6 to 35.1
Jacobian ``second_q`` to ``projective_high``           --                3, +32.2 to 36.1
Sampler ``top`` to ``sample_residual``                 --                1, +33.4
=====================================================  ================  ================

The grade gained 12.1 ps: R30's worst group, the Jacobian operand
registers whose complement fanned out through an INVx1 into ten
partial-product gates, is out of the 20, and the worst endpoint of R33
meets by 22.3 ps, in the reciprocal's remainder stages.

In the shift mode the 20 worst setup endpoints of every run are the
input FIFO's words into the ingest's registers and the FIFO's read
pointer, on the words' crossing bound: +181.5 to +223.1 ps in R32 (into
``roi_x``, ``roi_y``, ``row``, ``prev_valid`` and ``state``) against
+197.1 to +223.0 ps in R29, and +110.6 to +168.6 ps in R33 (``roi_x``,
the configuration registers, ``prev_x``, ``read_gray`` and
``wr_data_even``) against +179.1 to +203.6 ps in R30.

The 10 worst hold endpoints at FF are the same endpoints in both modes
in every run, and every one of them is a scan path into the ``SI`` pin of
the next flop of a chain, where the flow repairs to zero slack with the
8 ps uncertainty in. In R32 they run from +7.9 ps (the solver's
``held`` registers) to +9.1 ps and include one spare pair
(``spare_g13_12_sdfhx1`` to ``spare_g13_0_sdfhx1``, +8.8 ps), against
+6.1 to +8.1 ps in R29. In R33 they run from +6.9 ps to +8.6 ps,
against +7.3 to +9.2 ps in R30. The worst of R33 is the scan path from
the second to the first stage of bit 2 of the input FIFO's write-pointer
synchronizer, both on one clk_core leaf, with an SDFHx4 SLVT's QN wired
straight to the next ``SI``::

     24   15.8592    0.0148    0.0340    0.1730 ^ clkbuf_leaf_37_clk_core/Y (BUFx12f_ASAP7_75t_R)
                    0.0134    0.0012    0.1497 ^ u_input_fifo.u_write_ptr_sync.stage2[2]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
     2    1.8054    0.0100    0.0227    0.1724 v u_input_fifo.u_write_ptr_sync.stage2[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
                    0.0100    0.0001    0.1725 v u_input_fifo.u_write_ptr_sync.stage1[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                        0.0069   slack (MET)

This is the cause of the grade's least hold margin standing 0.4 ps below
release 1.2's: the least margin of a layout is set by a scan path that
needs no repair, a clock-to-QN of about 23 ps into a hold time of 7.5 ps
with 8 ps of uncertainty on one leaf, and in this layout the stitch by
location put these two flops next to each other in their chain. The flow's own
timing after the ECO found only four endpoints under 8.5 ps at FF, so a
hold margin of 8.5 ps in the ECO's shift pass would pad about four paths.
That was not tried, because it changes both designs' layouts after their
records. The shift mode's setup lost 68 ps in the grade (+110.6 ps), on
the FIFO words' 870 ps crossing bound into the ingest's ROI registers,
and stays far from a miss.

4 Routing
=========

Global routing after repair ends with 3 tracks over the derated capacity
in ``rpu`` (1 in R29) and 8 in the grade (4 in R30), each one track over
on its edge, with no edge short of real tracks, and detailed routing
found no violation. ``r31_congestion.png`` shows the grade's edges with
the spare cells in green: four on the horizontal layers at x = 280.4 um,
y = 94 to 106 um, in the output region beside island g93 and the east
pins, where R30 had two, three at the top edge of the ingest region
(x = 28 to 31 um, y = 87 um), where every release since 1.1 has had one
or two, and one under the macro row at x = 139.7 um. ``rpu``'s three lie
at x = 280.4 um, y = 94.6 um and at the ingest region's top edge. A
layout change to move them would redo both designs' records, and none
is a sign-off item, so they stay listed in the README.

.. image:: r31_congestion.png
   :width: 600

The layout pictures are ``layout.png`` (``rpu``, R32) and
``r31_layout.png`` (``rpu-1150``, R33).

.. image:: r31_layout.png
   :width: 600

5 Own checks on bad inputs
==========================

``make check-scripts-negative`` on R32's layout saw the spare check fail
on each of its three bad inputs, as on every earlier bad input of the
other checks::

   negative: spare_removed
       MISS  island g00 lacks 1 XOR2x2_ASAP7_75t_L
   negative: spare_floating
       MISS  input A of spare_g00_7_nand2x1 is floating
   negative: spare_moved
       MISS  cell FILLER_465_5356 lies 40.1 um from the nearest island

``make abstract-compare`` now holds each design's abstract to the
SHA-256 of release 1.1's (7a59e3fd...), which a build of commit 2679893
gave again on this machine. Both R32's and R33's abstracts match it, and
a copy with one changed line fails (``rpu.lef: FAILED``).

6 Not done
==========

The worst setup path of ``rpu`` was not reworked, because it meets by
13.8 ps and any change would redo both records. Neither the least hold
margin of the grade nor the overflow edges were acted on, for the reasons
above.
