..
   -------------------------------------------------------------------
   views_readback.rst  Hand-off views of rpu and their read-back
   -------------------------------------------------------------------

==================================
Hand-off views and their read-back
==================================

1 Run
=====

The hand-off views were first made and read back on a copy of the R07
layout (ECO stage of the flow of commit dc93fed, DEF SHA-256 starting
1e62e49a02661f15), before closure. They were made and read back again
with ``make views-readback`` from the layout of release 1.0, in the clean
checkout of commit 1cb686d whose sign-off is run R15, and once more from
the layout of the closing run R23, in its clone. The figures below are
those of R23 where a section does not name another layout. The steps
and the tools that ran them are given in the table below.

==================================  ====================  =========================================
Step                                Tool                  Result
==================================  ====================  =========================================
LEF abstract from the DEF           OpenROAD, router      Written, same file from both tools
Liberty view, slow and fast         Router                Written, one corner per session
LEF and Liberty in an empty top     OpenROAD              PASS, no mismatch
GDS against the LEF                 KLayout               PASS, no mismatch
Broken inputs (section 5)           OpenROAD, KLayout     Each one failed, as it must
Workload activity of the netlist    Simulator             100 us of the workload run
Workload power                      OpenROAD              See section 6
==================================  ====================  =========================================

2 LEF abstract
==============

The abstract is written by ``flow/lib/abstract.tcl`` from the layout's
DEF and the rules file. It replaces the stock abstract, which covered
every layer from M1 to M9 whole and so left no reserved track open. The
macro is of class BLOCK with an outline of 293.760 x 146.880 um. The
signal pins are taken from the layout, on the edges and layers listed
below.

==========  =====  =====  =================================================
Edge        Layer  Pins   Ports
==========  =====  =====  =================================================
West        M4     36     ``s_axis_*``
East        M4     68     ``m_axis_*``
South       M5     22     ``clk_*``, ``rst_*``, ``scan_*``
North       --     0
==========  =====  =====  =================================================

VDD and VSS are pins of 84 strap shapes on M8 and M9 (28 M8 and 14 M9
straps each). Every layer from M1 to M7 is obstructed over the whole
block, less a notch of one spacing around each pin on its layer and less
one open slot per reserved track. A slot spans the track and one least
spacing on each side, up to the edge of a least-width wire on the
neighbouring track (0.048 um each side of the track centre on M6 and
M7). The obstructions state the least width as their design-rule width,
so a chip router keeps only the least spacing from them. The slots are
counted in the table below.

=====  ======================  ===============================
Layer  Obstruction rectangles  Open reserved tracks
=====  ======================  ===============================
M1     1                       --
M2     1                       --
M3     1                       --
M4     137                     --
M5     24                      --
M6     459                     459 of 459 (y = 0.272 + 0.32 k)
M7     918                     918 of 918 (x = 0.272 + 0.32 k)
=====  ======================  ===============================

On the R07 copy the script checked 204,204 M6 and M7 shapes of the block (wires, via
pads and supply vias) against the slots, with the spacing that each
shape's own width asks for, and found none too close. It also found the
floorplan's blockage on every reserved track. The tracks are counted
from the block's origin, so the block must be placed on a multiple of
0.32 um in x and y for them to meet the chip's own reserved tracks. The
abstract states no SYMMETRY, because a mirrored block would move them.

3 Liberty views
===============

``flow/lib/timing_view.tcl`` writes one view per corner, each in a
session of its own. It then walks the timing graph for arcs that an SRAM
can set: a port whose fan-out reaches an SRAM pin, an output whose
fan-in starts at one, and a clock whose worst path passes through one.
None was found at either corner, and the header of each view says so.
Every port is registered at the boundary. On the R07 copy the worst
clk_core path at the slow corner (+8.1 ps, solver to warp generator) did
not touch an SRAM, and the worst path that starts at an SRAM read had
+364.3 ps at the same corner. Apart from that header, both views are the same as the flow's own. The views
hold the figures below.

======  =====  ===========  ====  =====  ====  ===============  ===================
Corner  Cells  Signal pins  Arcs  Setup  Hold  Clock to output  Clock (tree, check)
======  =====  ===========  ====  =====  ====  ===============  ===================
Slow    1      126          252   48     44    152              8
Fast    1      126          252   48     44    152              8
======  =====  ===========  ====  =====  ====  ===============  ===================

The router warns that its model leaves out path exceptions with
``-through`` or ``-to``, so the model may be tighter than the block.
OpenSTA's ``report_lib_cell`` crashes on both views (in OpenROAD and in
sta) at the clock-tree-path arcs, which have no related pin. The same
view without those four arcs reports in full, so the read-back lists the
arcs with its own loop instead.

4 Read-back
===========

``scripts/views_readback.tcl`` reads the technology LEF, the abstract
and both views as two corners, and checks the outline class, the pin
edges and layers, the supply pins, the obstruction layers and the open
tracks. It compares the pins of the LEF with those of each view. A
Verilog top then instantiates the block as its only cell, in a die of
328.320 x 181.440 um with the block at (17.280, 17.280), a grid common
to the rows, the sites and the reserved-track pitch. ``check_placement``
found no violation. With both clocks propagated and zero external delay
the boundary paths gave the figures below.

======  =====  =========  ===========  ===========  ===========  ================  ===========  ================  ===========  =================  ===========
Corner  Check  Endpoints  R23          R15          R07 copy     rpu-1150, R28     R32          rpu-1150, R33     eco1, R38    1150-eco1, R39     rpu-b0, R51
======  =====  =========  ===========  ===========  ===========  ================  ===========  ================  ===========  =================  ===========
Slow    Setup  104        +384.3 ps    +431.1 ps    +407.9 ps    +395.6 ps         +383.9 ps    +412.3 ps         +383.9 ps    +412.3 ps          +402.9 ps
Slow    Hold   104        -261.5 ps    -152.5 ps    -216.4 ps    -215.2 ps         -223.7 ps    -171.1 ps         -260.6 ps    -171.0 ps          -244.3 ps
Fast    Setup  104        +651.1 ps    +674.1 ps    +667.0 ps    +618.4 ps         +656.3 ps    +618.8 ps         +656.3 ps    +618.8 ps          +667.8 ps
Fast    Hold   104        -149.0 ps    -93.2 ps     -129.3 ps    -124.4 ps         -132.7 ps    -102.1 ps         -145.7 ps    -102.0 ps          -136.5 ps
======  =====  =========  ===========  ===========  ===========  ================  ===========  ================  ===========  =================  ===========

The grade's column was read back from the views of the release 1.2
build (run R28, commit 00144da), with its trial top clocked at 870 ps.
Its Liberty views were written at 870 ps, one corner a session, and give
``m_axis_tvalid`` a clock-to-output of 438.3 ps slow and 238.6 ps fast at
the smallest load and slew, against 503.2 and 262.3 ps for ``rpu``. The
released design's views, built again in the same clone, gave the R23
column unchanged. The last two columns are release 1.3's layouts with
spare cells, read back in the clone of R32 and R33 (commit b22951c),
whose layouts the release runs R34 and R35 repeat bit for bit. Their
views give ``m_axis_tvalid`` a clock-to-output of 484.4 ps slow and
261.6 ps fast in ``rpu``, and 408.9 and 228.3 ps in ``rpu-1150``, and
both GDS read-backs found no mismatch. The last two columns are the
designs after the metal-only change, ``rpu-eco1`` and ``rpu-1150-eco1``,
read back from the views of R38 and R39 (layouts of commit f10dfc2) with
no mismatch in the views or the GDS. In ``rpu-eco1`` the change's
register is a new endpoint of ``m_axis_tready`` with a shorter path than
any of the base's, and with no delay outside the block and no chip clock
tree it sets the hold figure of the empty top
(-260.6 ps slow, -145.7 ps fast). Counted from the hand-off SDC's
reference, that path meets hold by +23.5 ps at FF (``make tready-paths``,
runs/r40_release.rst). The last column is ``rpu-b0``, read back from
the views of R51's layout (``make views-readback GRADE=rpu-b0``, commit
f543c68) with no mismatch in the views or the GDS.

The hold misses are at the inputs, with no delay outside the block and
no chip clock tree. The worst is ``m_axis_tready`` in every layout, and
``s_axis_tdata`` reaches -88.4 ps at the slow corner in R23. They show
the block's own clock insertion delay and are no failure of the views.
Counted from the mean clk_core arrival at the registers (321.8 ps at the
slow corner in R23), as the port budgets are, the hold requirement of
``m_axis_tready`` is met by 60 ps with no delay outside the block, against
143 ps in R15. A timing query on each layout at the slow corner, with
the sign-off command's parasitics, traced the cause. In R15 the shortest
path from that pin ran through the input buffer, a NOR gate and two
repair buffers to an output data register (153 ps from the pin). In
R23 it runs through the input buffer and one AND gate to the register
``u_egress.transfer`` (73 ps from the pin), with no repair buffer on the way.
Its hold slack with no delay outside the block, counted from the mean
clock arrival, is +42.1 ps. On release 1.3's layouts the same port was
timed at SS with each design's hand-off SDC, whose input delays count
from a named reference register rather than the mean arrival, on
sign-off's netlist and parasitics: the shortest path runs through the
input buffer and four gates to ``u_egress.read_ptr[0]`` in ``rpu``
(+86.3 ps), and through the input buffer, a second buffer and five gates
to ``u_egress.m_axis_tlast`` in ``rpu-1150`` (+79.3 ps), and the worst ``s_axis_tdata`` hold path meets by +46.7 and
+48.4 ps. The block's port
budgets count from the mean clock arrival at its registers, so the chip
must balance its clocks to the block's insertion delay.

``scripts/views_readback.py`` reads the GDS with KLayout and the LEF as
text. The top cell is ``rpu`` and its bounding box and die-area shape are
both (0, 0) to (293.760, 146.880) um, the LEF size. All 210 LEF pin
shapes (M4, M5, M8 and M9) have an equal pin shape in the GDS, and the
130 labels name the 128 pins, each one lying on a shape of its own pin.

5 Broken inputs
===============

Each script was run once on a broken input, made from the R07 copy, and
failed with the message below, with exit 1 for a mismatch and exit 2 where it could not report.

===========================================  ====================================================================
Broken input                                 Message
===========================================  ====================================================================
Rules without the M7 tracks                  ``abstract: the rules reserve no M7 tracks``
DEF without the VDD pin                      ``abstract: pin VDD has no shape``
DEF with an M6 strap on a reserved track     ``abstract: 1 shapes too close to a reserved track for it to stay open``
LEF with ``s_axis_tvalid`` 2.16 um north     ``GDS label s_axis_tvalid at (0.042, 85.980) on M4 lies on no shape``
LEF with an obstruction on an M7 track       ``reserved M7 track at 146.192 is covered by an obstruction``
SAIF read under a scope it does not hold     ``power_share: cannot report: no nets under rpu_tb/dut_missing ...`` (2)
SAIF with the clock net alone                ``power_share: cannot report: activity on 2 of 328144 pins, under 95%`` (2)
===========================================  ====================================================================

6 Workload power
================

The activity comes from the bench's workload run on the layout's own
netlist, simulated with the kit's cell models and the project's SRAM
model, with clk_core at 943 ps and registers started from random values
(``make power-share``, ``scripts/power_share.py``). The window is 30 to
130 us of the run, which lies in the solving passes of the first frame
with a template. The whole run was not recorded, because it takes too
long at gate level. ``scripts/power_share.tcl`` reads the DEF and SPEF
at the typical corner, sets each net's toggle density and duty on its
pins, and reports the power by group. On R23's layout the activity
reached 327,008 of 327,035 pins. The result is given in the table below,
beside release 1.0 (R15), the R07 copy and the sign-off figure of R23,
which covers the whole workload run.

=============================  ========  ======  ========  ========  ============  ========  ======  ========  ======  =========  ======
Group                          R23       Share   R15       R07 copy  R23 sign-off  rpu-1150  Share   R32       Share   R33 grade  Share
=============================  ========  ======  ========  ========  ============  ========  ======  ========  ======  =========  ======
Clock network                  5.65 mW   10.9%   5.64 mW   5.64 mW   5.35 mW       6.13 mW   11.1%   6.07 mW   11.8%   6.06 mW    11.0%
SRAMs (8, estimate)            23.90 mW  46.2%   23.90 mW  23.90 mW  --            25.80 mW  46.8%   23.90 mW  46.3%   25.80 mW   46.9%
Logic (registers and gates)    22.15 mW  42.8%   22.47 mW  23.70 mW  --            23.18 mW  42.1%   21.62 mW  41.9%   23.20 mW   42.1%
Total                          51.70 mW  100%    52.01 mW  53.24 mW  73.49 mW      55.11 mW  100%    51.59 mW  100%    55.06 mW   100%
=============================  ========  ======  ========  ========  ============  ========  ======  ========  ======  =========  ======

The grade's column is the same window with clk_core at 870 ps, on the
layout of R26, whose DEF R28 rebuilt with the same SHA-256. Its
sign-off figure over the whole workload run is 77.00 mW (R28). The
window is the same span of time, so at 870 ps it holds 8% more clk_core
cycles, and the SRAMs' share rises with their access rate.

The R32 and R33 columns are release 1.3's layouts with their spare
cells, whose leakage and spare-flop clock pins count in the figures.
Their sign-off figures over the whole workload run are 73.47 mW and
76.93 mW.

The clock network is the clock-tree buffers and clock gates, and the
clock pins of the registers count as logic. The SRAM figure is an
estimate, because the SRAM has a typical view only. Its Liberty gives
2.99 mW per SRAM, which matches the 3 mW per SRAM of the IR budget. On
the R07 copy the sign-off command's SRAM figure (R06, 47.89 mW) equals the
Liberty figure plus 3 mW per SRAM, which accounts for most of the gap
between its total and this one. The window holds solving passes only,
without the idle input and output phases of the whole run.

7 Not run
=========

* This read-back did not route across the block. A trial chip did so
  later on release 1.1's abstract, over the reserved M6 and M7 tracks
  with router DRC 0 (``chip_trial.rst``).
* The SRAM estimate of the timing views covers port arcs and each
  clock's worst path. Pulse-width arcs were not traced.
