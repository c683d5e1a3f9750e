..
   -------------------------------------------------------------------
   r57_b0_1150.rst  Fast grade of B0 and B0's clock tree, R57 to R63
   -------------------------------------------------------------------

=============================================================
R57 to R63: the grade rpu-b0-1150 and B0's open points
=============================================================

1 Runs
======

The grade ``rpu-b0-1150`` (specification, section 14) was laid out with
release 1.5's B0 stages first, and B0's clock-tree, route and ECO stages
were then changed at the causes that the first layout showed, for both
B0 designs (specification, section 13.3). The runs are listed in the
table below. Each sign-off is ``make signoff GRADE=G
SIGNOFF_FLAGS=--record``.

===  ===============  =======  ==================================================  ====================================================
Run  Design           Commit   Layout                                              Outcome
===  ===============  =======  ==================================================  ====================================================
R57  ``rpu-b0-1150``  8d3db01  release 1.5's B0 stages at 870 ps                   slacks, power and paths taken; sign-off not recorded
R58  ``rpu-b0-1150``  4ec8a5e  SRAM gates on the tree, chains by branch, jog       SIGNOFF PASS 29, every own check passed
                               route
R59  ``rpu-b0``       ad58769  the same stages at 943 ps                           SIGNOFF PASS; ``make check-scan`` failed
R60  ``rpu-b0``       bb16419  restitch moves every buffer before the port         SIGNOFF FAIL: gatesim 13 of 24, equiv 5 of 6
R62  ``rpu-b0``       a80a976  restitch moves only the scan output's own path      SIGNOFF PASS 29, every own check passed
R63  ``rpu-b0-1150``  f7a4d1c  R58's stages after the restitch fix                 SIGNOFF PASS 29, every own check passed
===  ===============  =======  ==================================================  ====================================================

R61 was a build of the grade on commit bb16419, whose restitch R60 showed
to be wrong; it was stopped and is not used. R62 and R63 each ran in a
fresh clone with an empty build folder. R63 wrote the same 17 figures to
``runs/signoff.csv`` as R58, and its final DEF (SHA-256 prefix
94e349804b81ce68) and synthesis (150888fb3095f09b) are those of the
grade's layout; the restitch fix left the grade's chains unchanged, as
none of its scan outputs is reached through a shared buffer. The picture
``runs/rpu-b0-1150_layout.png`` shows R63's routed layout, drawn by
``make layout-picture GRADE=rpu-b0-1150
LAYOUT_PICTURE=runs/rpu-b0-1150_layout.png``.

2 Sign-off figures
==================

The sign-off figures of the grade are given in the table below beside
those of ``rpu-1150-eco1``, the A1 design at the same period (R56), and of
``rpu-b0`` (R51 of release 1.5, and R62 with B0's new stages, whose
figures R64 repeated). Slacks are the worst over both
modes, setup at SS and hold at FF.

================================  ===============  ===============  ===============  ===============
Figure                            rpu-1150-eco1    rpu-b0 (R51)     rpu-b0 (R62,     rpu-b0-1150
                                  (R56)                             R64)             (R58, R63)
================================  ===============  ===============  ===============  ===============
clk_core period                   870 ps           943 ps           943 ps           870 ps
Workload power at TT              76.92 mW         45.19 mW         45.51 mW         47.20 mW
Power goal                        --               55.0 mW          55.0 mW          50.0 mW
Setup slack                       +22.3 ps         +27.1 ps         +20.9 ps         +20.3 ps
Hold slack                        +6.9 ps          +5.4 ps          +7.05 ps         +6.0 ps
clk_core skew (own check)         51.7 ps          72.6 ps          62.4 ps          56.3 ps
Synthesized cells                 67,287           67,738           67,738           67,838
Final standard cells              79,574           83,311           80,695           80,650
Starting utilization              51.9%            51.7%            51.7%            52.0%
IR drop, worst rail               1.21%            0.70%            0.81%            1.22%
================================  ===============  ===============  ===============  ===============

The synthesized cells of ``rpu-1150-eco1`` are those of its patched RTL;
its layout keeps the base's cells. The placement repair converged in
every B0 build, since B0's flow stops on an early stop
(``tools/place_converged.py``), with a placed setup slack of +3.5 ps in
the grade (R63, R65) and +9.8 ps in ``rpu-b0`` (R64). In R63 the global
route ended 3 tracks over the derated capacity, and the
router's DRC count was 0. The frame latency is 535,916 cycles and the
pixel interval 4 cycles in every run. The SLVT share is 14.1% of the
final cells (targets check, R63), the starting utilization 52.3% with the
spares, and the final utilization 58.0%.

3 Clock tree
============

In release 1.5 the clock-tree stage took each SRAM's gate off the clock
net while the tree was built and hung it by hand two levels above the
nearest ungated leaf. The SRAM pins then arrived last (R51: 364.5 to
387.5 ps at SS, registers from 314.9 ps, skew 72.6 ps), and at 870 ps
R57 gave 75.3 ps. B0's clock-tree stage now leaves each gate on the
net, so that the tree builder balances the branch behind it, SRAM pin
included, with the rest (commit 9cd9a26). The stage reports the clock
arrival of each kind of branch at SS; R63's report after the clock-tree
stage is given in the table below, in ps.

=========  ======  =====  =====  =====
Kind       Pins    Min    Mean   Max
=========  ======  =====  =====  =====
ungated    529     348.9  366.2  381.9
gated      12,879  334.2  359.9  382.5
sram       8       373.4  377.0  379.7
all        13,416  334.2  360.1  382.5
=========  ======  =====  =====  =====

The gated branches now span the ungated leaves' window, and the SRAM
pins lie inside the registers' window. On the routed and extracted
layout the targets check gives a skew of 56.3 ps (registers 334.9 to
391.2 ps, SRAM pins 363.3 to 372.1 ps), against 75.3 ps in R57. The SRAM
pins were not moved later as a whole; their read paths are given in
section 6.

4 Hold buffers
==============

The hold buffers that the flow inserts are counted from the repair's
messages in each stage's log. With release 1.5's chain order, which
follows the rows and not the clock tree, a shift path often runs from a
late branch to an early one, and each such link needs hold buffers
(R51: 5,097 in ``rpu-b0``, R57: 4,205 in the grade). B0's clock-tree
stage now takes each chain again in groups of one clock branch, from the
latest mean arrival to the earliest (``flow/b0/restitch.tcl``), so a
shift path between groups is launched no earlier than it is captured.
The counts are given in the table below.

=============================  ======  =====  ======  ======  =====
Design and run                 Total   Tree   Route   ECO     Hold
=============================  ======  =====  ======  ======  =====
``rpu-b0`` R51                 5,097   --     --      --      +5.4
``rpu-b0-1150`` R57            4,205   --     --      --      +5.8
``rpu-b0`` R62, R64            2,758   1,175  1,502   81      +7.1
``rpu-b0-1150`` R58, R63       2,720   1,304  1,383   33      +6.0
``rpu`` (A1 base)              2,413   --     --      --      +7.9
``rpu-1150`` (A1 base)         2,696   --     --      --      +6.9
=============================  ======  =====  ======  ======  =====

The tree, route and ECO columns count the buffers inserted by the hold
repair after the clock tree, after the global route and in the ECO
stage's passes. The grade's count is within 1% of A1's at the same
period, and its least hold margin (6.0 ps at FF) is 0.9 ps under A1's.
``rpu-b0``'s count fell from 5,097 to 2,758, 14% over A1's 2,413, and
its least hold margin rose from 5.4 to 7.05 ps, 0.85 ps under A1's. The
hold buffers were not split by launch and capture branch; the ordering by
branch was judged from the totals alone. Their power is given in section
9.

5 Trunk jogs
============

``flow/lib/route.tcl`` holds every trunk net to M5 to M7 by name and
routes it first, yet R49 and R50 had 9 and 18 trunk wires below M5. The
jog query (``flow/b0/jog_count.tcl``) was run after each stage, which
put every jog in the detailed route: where a trunk wire's M6 track meets
the pad of a grid via stack from M5 to M8, the router dips under the
stack on M4. The stacks belong to the shared power grid, which B0 may
not change. A routing blockage under every via stack was tried first, before
commit f324ff8; it moved the dips to the next track and left 35
violations, so it was not kept. B0's route stage (``flow/b0/route.tcl``) therefore blocks
each jog where it lies and routes its net again, and B0's ECO stage's
last pass (``flow/b0/trunk.tcl``) only checks. ``make trunk-jogs`` gave
the counts in the table below for R63. In ``rpu-b0``'s layout (R64) the
detailed route made no jog, so the reroute had nothing to do.

==================  =====
Stage               Jogs
==================  =====
detailed route      2
route, round 1      0
route stage end     0
final               0
ECO, functional     0
ECO, shift          0
ECO, hold (func)    0
ECO, hold (shift)   0
ECO, trunk check    0
==================  =====

The check was seen to fail once: ``make check-scripts-negative`` plants
a jog on a trunk net (``b0/negative/trunk_jog.tcl``) and passes only on
the check's failure.

6 SRAM read paths and m_axis_tready
===================================

The SRAM read paths (from each macro's clock pin into the bank selects'
pixel registers, setup at SS) and the hold of the 1,104 SRAM inputs (at
FF) of the functional mode were timed by ``make sram-paths``, and every
path from ``m_axis_tready`` by ``make tready-paths``, each on the
sign-off command's netlist and parasitics with the hand-off SDC. The
results are given in the table below beside ``rpu-1150-eco1``'s and
``rpu-b0``'s (R51). ``rpu-1150-eco1``'s were timed on its final layout
of R56 (DEF 72d485a5...), rebuilt, with the parasitics of ``signoff run
--only parasitics``.

==================================  ===============  ==========  ==========  ==========
Figure                              rpu-1150-eco1    rpu-b0      R57         R63
                                    (R56)            (R51)
==================================  ===============  ==========  ==========  ==========
clk_core period                     870 ps           943 ps      870 ps      870 ps
SRAM read, worst setup slack        +238.7 ps        +337.4 ps   +242.7 ps   +269.3 ps
SRAM input hold, worst slack        +15.5 ps         +17.1 ps    +11.7 ps    +18.9 ps
SRAM inputs under 30 ps of hold     273              263         --          210
``m_axis_tready``, setup at SS      +34.3 ps         +54.5 ps    +28.3 ps    +45.0 ps
``m_axis_tready``, hold at FF       +38.6 ps         --          +34.5 ps    +27.0 ps
==================================  ===============  ==========  ==========  ==========

At 870 ps the read paths have 73 ps less period than at 943 ps, and
R63's worst read path (+269.3 ps) is 68.1 ps under R51's: the SRAM pins
sit inside the registers' window and were not moved later. R57, with
release 1.5's clock-tree stage, lost a further 26.6 ps to the late SRAM
pins. Against A1 at the same period the grade's read paths gain 30.6 ps,
and its SRAM inputs keep more hold margin with fewer inputs near the
limit. The worst ``m_axis_tready`` setup path in R63 ends at
``u_egress.read_ptr_plus[3]``; the shift mode's paths are the same with
the 10 ns period. The read-back of the hand-off SDCs (``make
sdc-readback``) gave all 12 slacks within 1 ps of sign-off's in R63, one
of them (functional setup at FF, on that path) after the reference
register, which the hand-off SDC clocks 1.80 ps from sign-off's.

7 Scan chain restitch
=====================

R59 signed off ``rpu-b0`` with B0's new chain order, but ``make
check-scan`` failed: 515 flops of chain 5 were no longer on the chain.
The repair had put two buffers between the chain's last flop and
``scan_out[5]``, and the restitch moved only the net at the port. Commit
bb16419 moved the scan output through every buffer before the port and
added a per-chain trace to the stage. R60 then had every chain whole,
but failed 13 of 24 gate-level benches and 5 of 6 equivalence items: one
of the buffers that it moved also drove functional loads. Commit a80a976
moves only the scan output's own path, walking back from the port over
buffers and inverters whose output has no other load, and R62 passed
every check, ``make check-scan`` included (8 chains, 13,971 flops).

8 Function of B0 against A1
===========================

The lockstep check (``make check-lockstep``, specification section
13.4) passed 12 of 12 runs in R58, R62 and R63 (275 s in R63 with two
jobs), and its negative case reported the mismatch of
``b0/faults/stage_first_valid.patch``. The module proofs ran on commit
bfdc5f1 outside CI; their outcomes are listed in tools/README.rst: nine
cases proved, ``jacobian``, ``ingest`` and ``warp`` undecided within
their budgets, the three controls disproved, and mutant 93 and its
control undecided. An undecided case is not a pass, and ``make
b0-module-proofs`` and ``make b0-mutant-proof`` fail on them. The
results were written to the build folder, which was lost with the
machine before this record; the outcomes above are those printed by the
targets at the time.

9 Power
=======

The sign-off power of the grade (R65, the same layout as R63) is split
by kind in the table below beside ``rpu-1150-eco1`` (the final layout of
R56, rebuilt, with ``make power-run``, 76.925 mW as in R56) and
``rpu-b0`` (R64), by ``make power-groups``; ``runs/r65_power_groups.txt``
holds the reports' excerpts with each SRAM's ``ce_in`` duty and each
clock gate's open share of clock edges.

===============================  ===============  ==========  ===============
Kind, mW at TT                   rpu-1150-eco1    rpu-b0      rpu-b0-1150
                                 (R56)            (R64)       (R65)
===============================  ===============  ==========  ===============
SRAM estimate (specification)    24.000           24.000      24.000
SRAM Liberty                     25.805           4.470       4.751
Registers                        13.790           6.293       6.813
Clock buffers and inverters      5.595            3.332       3.476
Clock gates                      0.152            0.307       0.346
Other buffers                    0.946            0.906       1.090
Other inverters                  1.980            1.918       1.938
Other logic                      4.518            4.143       4.622
Standard-cell leakage            0.140            0.138       0.166
Total (sign-off power_mw)        76.925           45.508      47.201
===============================  ===============  ==========  ===============

The grade draws 29.72 mW less than ``rpu-1150-eco1``, 21.06 mW of it in
the SRAMs and 6.98 mW in the registers, and 1.69 mW more than ``rpu-b0``,
about the ratio of the clock rates (943 / 870 = 1.084 on the 21.51 mW
above the fixed estimate gives 23.31 mW against 23.20 mW). Each SRAM's
``ce_in`` is high in 14.9% of clk_core cycles, and its gate passes the
same share of edges. The pipeline stages' gates of the warp, sampler and
Jacobian pass 23.8% of edges, the bank selects' 23.8%, a lane's phase
sum banks 21.1% and the lane's own gate 86.3%; the write gates of the
frame store pass 0.07% and the ingest's configuration, size and frame
gates under 0.02%. The goal of at most 50.0 mW is met by 2.80 mW. The
hold buffers draw 0.041 mW in the grade (2,720 instances) and 0.037 mW in
``rpu-b0`` (2,758), summed from the sign-off power check's instance
table.

The power by mode (idle and scan shift at 100 MHz, estimates of ``make
power-modes``) is given in the integration notes, section 10, for both
steppings at both grades.

10 Open
=======

* Three module proofs and mutant 93's proof are undecided.
* The hold buffers were not split by launch and capture branch.
* The via stacks that make the trunk jogs stay in the shared power grid;
  B0's route stage reroutes the jogs after the detailed route.
