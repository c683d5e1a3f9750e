..
   -------------------------------------------------------------------
   r46_b0.rst  B0 stepping: power measures R46 to R48, sign-off R49
   -------------------------------------------------------------------

=====================================================
R46 to R49: B0 stepping, clock gating for power
=====================================================

1 Runs
======

The B0 stepping ``rpu-b0`` was laid out one power measure at a time, each
build in a folder of its own and each to a routed, extracted layout, and
the last layout was then signed off until it passed. The runs are listed
in the table below. A measure's power is the sign-off command's power
check alone on that layout (``make power-run``), with the settings and
workload of ``rpu-eco1``, split by ``make power-groups``. A1's figures
are those of R42, the release run of ``rpu-eco1``.

===  ====================================================  ===========================================================
Run  Command                                               Layout
===  ====================================================  ===========================================================
R46  ``make power-run GRADE=rpu-b0 B0_STEP=0``             A1's patched copy, no B0 patch
R47  ``make power-run GRADE=rpu-b0 B0_STEP=1``             SRAM clock gates (patch 1)
R48  ``make power-run GRADE=rpu-b0``                       all three patches, four adders a lane
R49  ``make signoff GRADE=rpu-b0 SIGNOFF_FLAGS=--record``  R48's layout
R50  ``make signoff GRADE=rpu-b0 SIGNOFF_FLAGS=--record``  SRAM gates one level higher, hold at FF
R51  ``make signoff GRADE=rpu-b0 SIGNOFF_FLAGS=--record``  one adder a lane, constraints on the parasitics, trunk pass
===  ====================================================  ===========================================================

All builds ran the flow of ``rpu`` with the same floorplan, pins, spare
islands and power grid, with B0's clock-tree stage (``flow/b0/cts.tcl``)
and ECO stage (``flow/b0/eco.tcl``, with ``flow/b0/trunk.tcl`` from R51
on). R49 and R50 failed and are described in section 5. The killed start
of a record run between R50 and R51 is not numbered. The picture
``runs/rpu-b0_layout.png`` showed R51's routed layout, drawn by ``make
layout-picture GRADE=rpu-b0 LAYOUT_PICTURE=runs/rpu-b0_layout.png``; it
now shows the layout of R62 and R64 (runs/r57_b0_1150.rst).

2 Flow figures
==============

The flow's figures of each build are given in the table below. The
placed slack is that after the placement repair, which converged in
every build (no early stop, ``tools/place_converged.py``). Slacks are
the flow's, at SS for setup and FF for hold, in ps. R51's layout is that
of the last build.

==============================  ==========  ==========  ==========  ==========
Figure                          R46         R47         R48         R51
==============================  ==========  ==========  ==========  ==========
Synthesized standard cells      66,433      66,531      71,967      67,738
Clock gates                     67          75          173         173
Starting utilization            51.6%       51.6%       53.0%       51.7%
Placed WNS after repair         -37.3       +18.4       +23.8       +9.8
WNS after the clock tree        +18.1       +27.8       +26.8       +28.4
WNS after the ECO stage         +22.2       +34.5       +26.4       +23.6
Hold WNS after the ECO stage    +7.2        +6.6        +6.6        +1.5
Global-route overflow (tracks)  7           2           17          2
Router DRC                      0           0           0           0
Area after the ECO stage        23,670 um2  23,605 um2  24,516 um2  23,914 um2
Clock-tree buffers              749         773         1,127       1,013
Hold buffers                    2,389       2,909       4,835       5,097
==============================  ==========  ==========  ==========  ==========

R46 is A1's RTL in the B0 flow. Its synthesis and placement equal those
of the flow run from the patched RTL in runs/r36_eco1.rst (66,425 cells
there, 66,433 here, -37.3 ps placed). R48's synthesis was 5,534 cells
and 591 um2 larger than R46's, and a synthesis of patches 1 and 2 alone
put 563 um2 of that in patch 2: with each of a lane's four sum banks
behind its own gate, every bank had an adder of its own, where A1's lane
has one adder for the bank of the current phase (1,070 more full
adders). CI's floorplan check on that netlist found the starting
utilization at 53.2% with the spares, against 52 +- 1. Patch 2 now
shares the one adder (commit 1c9034e), which gives 67,738 cells, 20,927
um2 and 51.7%. The gated branches still double the hold buffers (5,097
against 2,413 in A1), which draw 0.089 mW.

3 Power by kind
===============

The workload power of each run is split by kind in the table below, in
mW. The kind rows count internal and switching power, and the leakage of
all standard cells is a row of its own. SRAM Liberty power includes the
macros' own leakage, and the SRAM estimate is the specification's fixed
3 mW per macro, which no gating changes.

=============================  ========  ========  ========  ========  ========
Group                          A1, R42   R46       R47       R48       R51
=============================  ========  ========  ========  ========  ========
SRAM estimate (fixed)          24.000    24.000    24.000    24.000    24.000
SRAM Liberty                   23.888    23.888    4.470     4.470     4.470
Registers                      12.711    12.733    12.757    6.227     6.165
Clock buffers and inverters    5.629     5.373     5.116     3.100     3.209
Clock gates                    0.149     0.136     0.145     0.337     0.308
Other buffers                  1.083     1.023     1.001     1.186     0.861
Other inverters                1.871     1.818     1.804     2.334     1.897
Other logic                    3.995     4.136     4.048     4.156     4.155
Standard-cell leakage          0.141     0.137     0.117     0.140     0.127
Total (sign-off power_mw)      73.466    73.243    53.458    45.951    45.193
=============================  ========  ========  ========  ========  ========

The plan's split of A1 is confirmed by R42's instance powers: SRAM
Liberty 23.9 mW, registers 12.7 mW, leakage 0.14 mW, and 6.7 mW of
buffers, of which 5.6 mW are the clock tree and only 0.03 mW the 2,413
hold buffers. The plan's 6.0 mW of other logic holds the inverters and
clock gates, and without them it is 4.0 mW. The warp, frame store,
sampler, Jacobian and ingest registers draw 6.18 mW in 4,685 flops and
the lanes 5.00 mW in 3,619 flops, as planned. The chip enables are high
in 14.90% (set A) and 14.92% (set B) of the workload's clk_core cycles.

4 Gain of each measure
======================

The gain of each measure against its estimate in the plan is given in
the table below.

=======================  ==========  ==========  ================================================
Measure                  Estimate    Gain        Where it comes from
=======================  ==========  ==========  ================================================
B0 flow on A1's RTL      --          0.22 mW     a new layout of the same RTL, clock tree 0.26 mW
                                                 less (R42 to R46)
SRAM clock gates         19 mW       19.79 mW    SRAM Liberty 19.42, clock tree 0.26 (R46 to R47)
Pixel-rate and bank      3 to 6 mW   8.27 mW     registers 6.59, clock tree 1.91, other buffers
gates                                            0.14, less 0.16 for the gates and 0.21 in
                                                 logic and inverters (R47 to R51)
Total                    --          28.27 mW    73.47 to 45.19 mW, 61.5% of A1 (R42 to R51)
=======================  ==========  ==========  ================================================

Each macro's Liberty power fell from 2.986 to 0.558 mW at the same
14.9% duty: its leakage of 0.129 mW stays, and 2.857 mW of clock power
times the duty gives the rest. The datapath registers (warp, frame
store, sampler, Jacobian stage, ingest) fell from 6.18 to 1.56 mW, and
the lanes' from 5.00 to 3.31 mW. A lane keeps 129 of its 329 flops on
its existing gate, the operand and product pipeline that loads in every
cycle of a pass, and only the 200 flops of its sum banks load one cycle
in four, so the lanes gain less than the datapath. The leaf buffers
behind the new gates stop with them, and the clock tree fell by 2.4 mW
from A1 although it grew by 169 buffers. R48, with four adders a lane,
drew 0.76 mW more than R51, most of it in the inverters and buffers of
the larger netlist.

The third measure of the plan, work on the clock tree and the buffers,
was not run: R51 meets the 55.0 mW goal by 9.8 mW, and the tables show
no group that it would serve. The clock tree draws 3.2 mW, of which 2.6
mW are leaf buffers that drive registers loading in every cycle of a
pass, and the repair and hold buffers draw 1.7 mW together.

5 Sign-off of the B0 layout
===========================

The first sign-off of the B0 layout (R49) failed on hold, and the own
checks failed on the clock skew and on the trunk rule. The failures and
fixes of each run are given in the table below.

=====  ========================================================  ==========================================================
Run    Failure                                                   Fix
=====  ========================================================  ==========================================================
R49    clk_core skew 102.4 ps against 80 (own check): the SRAM   B0's clock-tree stage hangs a gated macro on the net that
       pins at 399 to 424 ps, registers from 321.7 ps. Gate and  feeds the leaf buffer's driver, so gate and buffer replace
       pin buffer took 91 ps at SS where a leaf buffer takes     two levels (commit 7df449c). Skew 64.2 ps in R50
       about 40
R49    Hold -7.1 ps at FF from ``scan_in[3]`` into a lane flop   A hold pass with the fast corner alone in each mode
       behind a late gated branch (3 endpoints)                  (7df449c), then the constraints read again on the
                                                                 parasitics (ad0dab7)
R49    Rule report: 9 trunk wires below M5                       See R50
R50    Hold -5.6 ps at FF from ``scan_in[7]`` (5 endpoints).     B0's ECO stage reads the constraints again after the
       Read before the parasitics, the ECO's port budgets took   parasitics (ad0dab7)
       ``u_ingest.cfg_foe_x[0]`` (187.0 ps at FF) as reference,
       where sign-off's arrives at 168.2 ps
R50    Rule report: 18 trunk wires below M5 on two gated-branch  ``flow/b0/trunk.tcl``, the ECO stage's last pass, blocks
       trunk nets, M4 jogs under the grid's via stacks           each jog where it lay and routes its net again, until
                                                                 none is left (nine rounds in R51), then removes the
                                                                 blockages
CI     Starting utilization 53.2% with spares (floorplan check)  One adder a lane (1c9034e)
=====  ========================================================  ==========================================================

R51 passed. The verdict and the own checks of ``make signoff
GRADE=rpu-b0 SIGNOFF_FLAGS=--record`` were::

   SIGNOFF PASS rpu-b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   rule_report: 0 trunk, 0 reserved-track and 0 padding violations
   scan_shift_check: PASS (8 chains, 13971 scan flops)
   targets_check: PASS (9 of 9 targets met)
   spare_check: every island complete, tied and within reach
   macro_gate_check: 8 macros, each clocked through its own gate (rpu.def)

The figures of R51 beside A1's R42 are given in the table below.

=====================================  ============  ============
Figure                                 A1, R42       B0, R51
=====================================  ============  ============
Setup slack, SS, worst of both modes   +13.8 ps      +27.1 ps
Hold slack, worst corner and mode      +7.9 ps       +5.4 ps
clk_core skew (sign-off)               38.3 ps       59.8 ps
clk_core skew (own check, SRAMs in)    44.6 ps       72.6 ps
Port skew                              23.8 ps       35.2 ps
Workload power, TT                     73.47 mW      45.19 mW
IR drop, worst rail                    1.16%         0.70%
Cells after synthesis                  66,425        67,738
Cells after layout                     79,944        83,311
Mutants caught, all and control        27/30, 17/20  27/30, 17/20
Lines and branches covered             100%, 99.1%   100%, 98.7%
=====================================  ============  ============

The SRAM clock pins arrive at 364.5 to 387.5 ps at SS against registers
from 314.9 ps, so they set the latest arrival of the window, and the
skew of 72.6 ps leaves 7.4 ps to the 80 ps target.

6 SRAM clocks and paths
=======================

The SRAM read paths (from each macro's clock pin into the bank selects'
pixel registers, setup at SS) and the hold of the 1,104 SRAM inputs (at
FF) of the functional mode were timed by ``make sram-paths`` on the
sign-off command's netlist and parasitics with the hand-off SDC, for A1
(R42), the first routed layout with SRAM gates (R47, whose parasitics
came from ``signoff run --only parasitics``) and B0 (R51). The results
are given in the table below.

==================================  ==========  ==========  ==========
Figure                              A1, R42     R47         B0, R51
==================================  ==========  ==========  ==========
SRAM read, worst setup slack        +329.0 ps   +285.7 ps   +337.4 ps
SRAM read endpoints                 64          64          64
SRAM input hold, worst slack        +15.2 ps    +15.4 ps    +17.1 ps
SRAM inputs under 30 ps of hold     452         261         263
SRAM clock pins at SS (own check)   356 to 367  --          364.5 to
                                                            387.5 ps
==================================  ==========  ==========  ==========

In R47 the gate and the pin buffer hung on the leaf buffer's input net,
and the SRAM pins arrived late: the read paths, which start at the macro
clock, lost 43 ps, and R49 found the pins at 399 to 424 ps against
registers from 321.7 ps, 102.4 ps of skew. Hung one level higher, the pair puts
the pins inside the registers' window again, and the read paths gain 8
ps over A1. The SRAM inputs keep their hold with fewer buffers near the
limit.

7 Function checks
=================

The locked bench ran unchanged on B0's RTL and on its synthesized and
final netlists in R51 (bench 16 of 16, gatesim 24 of 24), with the
frame latency of 535,916 cycles and the interval of 4 cycles. The
equivalence check proved the final netlist equal to B0's synthesis, and
the RTL check B0's RTL equal to its synthesis. Coverage reached 100% of
the lines and 98.7% of the branches. Of the mutants, 27 of 30 and 17 of
20 in control logic were caught, one more proved equivalent. Three of
the six survivors are A1's (6, 17 and 21, runs/r02_mutants.rst), two
are A1's sequencer survivors under new numbers (96 and 104), and one is
new: 93, the core reset stuck at 0 in the enable of the frame store's
pin gate of bank 1. It changes only what those registers, which have no
reset, load while the core is in reset, and no output reads them before
the next access. This is reasoned and not proved, and the locked bench
cannot take a test of it. The three planted faults of ``b0/faults``
each fail the bench (faults 3 of 3).

One sequential proof of B0's RTL against A1's at the ports, with every
clock gate taken as a load enable, ran for 1,495 s at commit 7df449c
and ended without an answer (``make b0-equiv``, tools/README.rst), so
B0 is neither proved nor disproved equal to A1 by it. Its control with a
wrong gate enable ended as not equivalent. The lane patch changed after
that attempt (one adder a lane), and the proof was not repeated.

8 Not run, and weak points
==========================

* The proof of B0 against A1 is undecided. The evidence of equal
  function is the locked bench on the RTL and both netlists, the
  coverage and mutants above, and a cycle-by-cycle comparison of every
  port over the twelve runs against A1's RTL, which was run on patches 1
  and 2 and on patch 3 alone, before the one-adder change, in folders
  outside the repository, and is not a committed check.
* Mutant 93 survives, as above.
* The SRAM pins set the latest clock arrival, and the skew leaves 7.4 ps
  to its target. The least hold margin is 5.4 ps (7.9 ps in A1).
* The hold buffers doubled, and the trunk pass needed nine rounds of
  blocking and rerouting on this layout. Both follow from the gated
  branches, and a layout of new RTL may need more rounds than the pass
  allows (twelve), in which case the stage fails.
* The shift-mode power and the idle power between frames were not
  measured.
* The SRAM timing and power views are typical only, so the SRAM paths
  and the SRAM share of the power are estimates, and the fixed SRAM
  estimate of 24.0 mW stays in every figure.
* ``rpu-1150`` has no B0 yet.
