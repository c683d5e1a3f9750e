..
   -------------------------------------------------------------------
   r08_floorplan_routing.rst  Trunk wires, overflow and the warp's place
   -------------------------------------------------------------------

==============================================
R08 to R13 Clock trunk, overflow and floorplan
==============================================

1 Runs
======

Six runs followed R07 to remove its three M4 clock-trunk wires and its
global-route overflow. R08, R10, R11 and R13 ran the whole flow to the ECO
stage. R09 stopped after the clock tree and a trial global route, and R12
was stopped in global routing. R08 and R09 used the netlist of R07. From
R10 on the netlist carries the ingest change of commit 81f5de2 (66,705
cells), which leaves the outline as it was. R08 and R12 ran with 8
threads and the others with 7, so figures of different runs also differ
by the placer's and router's draw. The table below gives the flow's own
figures at the slow corner.

====  ===========================================  =========  ========  ========  =======  ========
Run   Change                                       Overflow   Route     ECO       ECO      Trunk
                                                   (a)        WNS       WNS       hold     below M5
====  ===========================================  =========  ========  ========  =======  ========
R07   (before)                                     6,518      +21.5 ps  +7.2 ps   +5.9 ps  3 wires
R08   Warp in the south-west corner, layer         18         -6.7 ps   +0.6 ps   +7.7 ps  0
      adjustments derived, trunk routed first
R09   Warp over the west lanes instead             645 (b)    --        --        --       --
R10   R08 with a new route after repair, new       6          +27.0 ps  +17.6 ps  +4.2 ps  0
      netlist
R11   R10 with the tree's skew bound at 30 ps      7          -69.0 ps  +1.3 ps   +5.9 ps  --
R12   R10 with unshrunk pixel-path and ingest      7,538 (c)  --        --        --       --
      regions
R13   R10 with routability-driven placement        9          -46.2 ps  +2.4 ps   +6.5 ps  --
====  ===========================================  =========  ========  ========  =======  ========

(a) Tracks over the derated capacity in the global route that detailed
routing starts from: for R07 and R08 the first route (the later
incremental route kept it), from R10 on the new route after repair. R07
is at the old adjustments (0.3 on M2 and M3, 0.2 on M4 to M7), the others
at the derived ones. No run had an edge short of real tracks, and every
detailed route ended with 0 violations. (b) Trial route on the clock-tree
database. (c) First global route; the run was stopped there.

2 Clock trunk below M5
======================

In R07 the root net ``clknet_0_clk_core`` ran on M6 at y 58.960 and had to
move up one M6 track to 59.024 at x 176.5, at the west edge of SRAM b2's
halo. The router made the step with two V56 vias 0.096 um apart, and since
M5 is a vertical layer it joined them with a 0.12 um piece of M4::

   NEW M6 ( 168684 58960 ) ( 176508 * )
   NEW M5 ( 176508 58960 ) ( * 59100 )
   NEW M4 ( 176508 59100 ) ( 176604 * )
   NEW M5 ( 176604 59024 ) ( * 59100 )
   NEW M6 ( 176604 59024 ) ( 202704 * )

The power via stack at (175.068, 58.640) was not in the way: its M6 pad
spans y 58.613 to 58.667. The route stage's DEF already held the step, so
the ECO did not make it. Which wire made the router leave the track was
not traced. The trunk nets were routed together with the signal nets, and
the router may move any routed net to make way for another. The route and
ECO stages now pass the trunk nets to the detailed router as
``-first_nets``, which routes them first and moves them last. The rule report's trunk section on R08 and R10, the two
layouts since the change, reads::

   1 Clock trunk on M5 M6 M7
     Trunk nets: 124 (124 routed), leaf nets: 659
     Wires below the trunk layers outside pin access: 0

R08 had 131 trunk nets and the same count of 0.

3 Global-route overflow
=======================

3.1 Layer adjustments
---------------------

With every adjustment at 0, the global router's original resources on M6
are 933,534 tracks over gcell edges, which is the die's 2,295 M6 tracks
less the reserved fifth, over 515 gcells, less the via stacks' pads. The
rails, M5 straps, via stacks and reserved tracks are blockages that it
already removes, so the old 0.2 on M6 and M7 held back their tracks
twice. What the adjustment must still hold back is the wiring inside one
gcell (0.57 um), which the global router does not route.
``scripts/local_wiring.py`` measures it on a routed DEF: segments shorter
than a gcell plus one track pitch for each end, as a share of the layer's
tracks, in 10 um tiles of the standard-cell area. On R07's ECO layout it
gave the figures below, and the adjustments take the 95th-percentile tile.

=====  ======  ======  ======  ======  ==========
Layer  Mean    P90     P95     Max     Adjustment
=====  ======  ======  ======  ======  ==========
M2     0.062   0.114   0.119   0.143   0.12
M3     0.063   0.111   0.123   0.148   0.12
M4     0.020   0.040   0.044   0.072   0.05
M5     0.016   0.038   0.046   0.067   0.05
M6     0.006   0.014   0.017   0.030   0.02
M7     0.005   0.013   0.015   0.019   0.02
=====  ======  ======  ======  ======  ==========

At these adjustments a new global route on R07's clock-tree database
still overflowed by 467 tracks, so the floorplan was the main cause.

3.2 Floorplan
-------------

On R07's layout the overflow lay on the horizontal layers in columns at
x = 57, 90, 105, 119 and 133 um, under the macro row, which are the west
edges of the warp region and of lanes 0 to 3. Tracing each net in those
gcells to the registers that it reaches gave mostly the lanes' own logic.
The 10th percentile of the x positions of the cells that feed each lane's
registers alone was 19 um for lane 0, 33 um for lane 1, 43 um for lane 2
and 82 um for lane 3, with their registers at 91 to 144 um. The lanes were
14 um wide between the warp region and the solver, so their logic spilled
west past the warp into the free room of the west strip, and every lane
boundary carried the spill of the lanes to its east.

R08 moved the warp to the south-west corner under the ingest and let the
lanes take the whole band from the macro row's west end to its east end
(17.5 um each). The overflow at the derived adjustments fell from 467 to
11 tracks on the same netlist. R09 tried the warp over the three west
lanes instead, which crowded those lanes again (645 tracks), and was
dropped. R12 left the pixel-path and ingest regions at their full zones
in place of boxes shrunk to 45% register density: their logic spread
with the registers and the first global route overflowed by 7,538 tracks,
so the run was stopped and the shrunk boxes kept.

The tracks still over in R10 lie on the east and west edges of the
pixel-path region (x = 102.6 and 193 um) and one on the ingest region's
top edge, each one track over on a gcell edge that has free real tracks.
Routability-driven placement (R13) moved them to the same edges (9
tracks) and cost 73 ps of route slack, so it was not kept. They are left
as they are.

The pictures are drawn by ``scripts/congestion_map.py`` from the global
router's congestion reports, with the macros in blue and each gcell edge
over capacity in red: ``r08_congestion_r07.png`` (R07, old adjustments,
6,518 tracks), ``r08_congestion_r07_derived.png`` (R07's database at the
derived adjustments, 467) and ``r08_congestion_r10.png`` (R10, 6).

4 Timing
========

The warp now lies 240 um from the solver, whose ``held`` registers feed
the warp's pixel accumulators in one cycle. That path and the solver's
own update path were the worst in R08 (+0.6 ps after the ECO), with the
solver's registers clocked 48 ps after the warp's behind the solver's
clock gate. R11 bounded the tree's skew at 30 ps to take that back, and
the route stage lost 96 ps against R10 as the tree added buffers, so the
bound stays at 60 ps. R10, with the same floorplan, a new netlist and a new draw, closed
the ECO at +17.6 ps. R08 and R10 differ by 34 ps at route, which is as
large as the effects above, so single runs were judged on overflow and
the trunk first.

5 Not checked
=============

None of these runs went through the sign-off command. The closing run
from a clean checkout (``r14_closing``) takes the flow of R10.
