..
   -------------------------------------------------------------------
   r16_hold_and_regions.rst  Hold margin and the pixel-path region
   -------------------------------------------------------------------

==================================================
R16 to R22 Hold margin and the pixel-path region
==================================================

1 Runs
======

Seven runs followed the release layout of R14 and R15, on its netlist
(66,705 cells). They looked at two things: the hold margin that the
repair works to, and the six gcell edges over the derated capacity that
R14's global route left. R16, R17, R18, R19 and R21 were stopped at the
ECO stage, where detailed placement failed its padding check. R20 and
R22 ran to the ECO's end. R22 is the flow that the closing run
(``r23_closing``) takes. The table below gives the flow's own figures at
the slow corner for setup and at the fast corner for hold.

====  ==========================================  ========  =========  ========  ========  =======  ===================
Run   Change from R14                             Threads   Overflow   Route     ECO       ECO      ECO shift pass
                                                            (a)        WNS       WNS       hold
====  ==========================================  ========  =========  ========  ========  =======  ===================
R14   (before)                                    8         5 / 6      +27.0 ps  +17.6 ps  +4.2 ps  6 buffers
R16   Hold margin 10 ps at every stage            7         5 / 16     -95.7 ps  --        --       (b)
R17   R16, pixel-path region at full length       4         0 / 1      +15.3 ps  --        --       (b)
R18   Hold margin 0, scan-in pins to 10 ps in     4         5 / 6      +23.8 ps  +23.8 ps  +4.2 ps  505 buffers, failed
      the ECO's shift pass
R19   R18, pixel-path region at full length       8         0 / 1      +29.0 ps  +17.3 ps  +6.2 ps  540 buffers, failed
R20   R19, ingest region narrowed, scan-in        8         2 / 2      -13.2 ps  +7.1 ps   +7.3 ps  138 buffers
      pins to 6 ps
R21   R19, scan-in pins to 6 ps                   8         0 / 1      +29.0 ps  +17.3 ps  +6.2 ps  179 buffers, failed
R22   Hold margin 0, pixel-path region at full    8         0 / 1      +29.0 ps  +17.3 ps  +6.2 ps  15 buffers
      length
====  ==========================================  ========  =========  ========  ========  =======  ===================

(a) Tracks over the derated capacity in the first global route and in
the new route after repair, from which detailed routing starts. (b) The
ECO's functional pass inserted 813 (R16) and 618 (R17) hold buffers and
failed the padding check. R16 and R14 have the same placement, and R19,
R21 and R22 the same layout up to the ECO's shift pass. R14's route and
ECO figures are those of its own flow log.

2 Hold margin
=============

The closing notes of R14 put the least hold slack at 4.1 ps, on scan-in
pins, although the flow's setting read 0.010 for a 10 ps margin. The
constraints are in ps, and the repair reads its margin in the
constraints' unit, so R14 ran with a margin of 0.01 ps. In its ECO log
the hold repair found no endpoint under that margin and still inserted
42 buffers, on endpoints that met hold narrowly.

On R14's layout only 17 endpoints at the fast corner had less than
10 ps, all of them scan-in pins (2 under 6 ps, 4 from 6 to 8 ps, 11 from
8 to 10 ps), in both modes.

R16 set the margin to 10 ps at every stage. Before detailed routing, the
hold repair inserted 1,017 buffers, and the setup slack at the route
stage fell from +27.0 to -95.7 ps, on paths from the solver's ``held``
registers to the warp's pixel accumulators, the block's worst path::

   Startpoint: u_solver.elements[3].held[21]$_DFF_P_
   Endpoint:   u_warp.term[1].pixel_acc[31]$_DFFE_PP_
   -95.7   slack (VIOLATED)

The accumulators' feedback path is short, so a hold buffer at their
data pins also lengthens the long path from the solver. With the
extracted parasitics the ECO's functional pass inserted 813 more, and
detailed placement could not place them on the routed layout beside the
padded cells (14 cells failed the padding check).
R18 kept the margin at 0 in every functional pass and asked 10 ps on
the scan-in pins alone, in the ECO's shift pass, where only the scan
paths are repaired. That pass inserted 505 buffers, since the repair
also pads endpoints near the margin, and failed the same check. On
R19's layout 10 ps gave 540 buffers (R19) and 6 ps gave 179 (R21), and
both failed it. The ECO edits a routed layout with every other cell
locked, so it can place only a few dozen new cells beside padded ones.

The margin therefore stays at zero, written as 0 with its unit stated.
The hold slack is the 8 ps hold uncertainty of the specification plus
what the repair leaves, +6.2 ps on R22's layout in the flow's figures.
A hold margin at the SoC, for flat timing across this block, is not
built in. It would have to be given by the repair before detailed
routing, on the scan-in pins alone, which no run tried.

3 Global-route overflow
=======================

Five of R14's six edges over capacity lay on the west and east edges of
the pixel-path region (x = 102.6 and 193 um), one track over each. The
region, shrunk about its centre in both directions, stood in the middle
of the band above the lanes, and its edges crossed the band where the
lanes' wiring runs under it. R17 and R19 kept the region at the band's
full length (51.8 to 243.9 um) and shrank it in height only, from
15.0 to 7.2 um. The first global route then had no edge over, and the
route after repair one, on M4 at (27.9, 87.2) um on the top edge of the
ingest region, where R14 also had one. The global router's demand fell
by 7% (1,710,688 in R14 to 1,588,183 in R22), and the route and ECO slack stayed
within 2 ps of R14's.

R20 then narrowed the ingest region and gave it the full height of its
zone, to take its top edge out of the way. Two edges went over instead,
just under the macro row beside the fourth channel, and the route
slack fell to -13.2 ps, so the change was dropped. The remaining edge is
one track over the derated capacity with free real tracks, and detailed
routing ends with no violation.

The congestion picture ``r16_congestion_r22.png`` is drawn as in
``r08_floorplan_routing`` (macros in blue, edges over capacity in red),
from R22's route after repair. ``r08_congestion_r10.png`` shows the six
edges before.

4 Sign-off of R22
=================

R22's layout went through the sign-off command's slack and electrical
checks alone (``--only slack,electrical,clocks``, stopped once those two
had passed)::

   PASS  electrical   13 of 13 items passed, 928 s
   PASS  slack        39 of 39 items passed, 931 s

The worst slacks in its timing reports are given in the table below,
beside R14's.

============================  =========  =========
Figure                        R14        R22
============================  =========  =========
Setup, SS, func               +26.9 ps   +28.8 ps
Setup, SS, shift              +191.0 ps  +197.1 ps
Hold, FF, func and shift      +4.1 ps    +6.1 ps
Hold, SS, func and shift      +6.0 ps    +14.6 ps
============================  =========  =========

5 Not checked
=============

Runs R16 to R21 went through no sign-off, and R22 through the two checks
above only. The whole sign-off of this flow is the closing run
(``r23_closing``).
