..
   -------------------------------------------------------------------
   r07_scan_enable_kept.rst  Scan-enable tree kept as built
   -------------------------------------------------------------------

=====================================
R07 Scan-enable tree kept as built
=====================================

1 Run
=====

The flow of commit dc93fed marks the scan-enable tree's buffers
do-not-touch once the tree is connected, and every slew repair keeps 20%
of the limit in hand. The whole flow ran from synthesis in 10 minutes
with 8 threads. The sign-off command then ran only its timing groups on
this layout (``--only slack,electrical,clocks``), because a whole run
takes 50 minutes.

=============================  ==========  ==========
Figure                         R06         R07
=============================  ==========  ==========
Scan-enable buffers            BUFx2 (a)   BUFx6f
Route setup WNS (flow)         +21.0 ps    +21.5 ps
ECO setup WNS (flow)           +21.0 ps    +7.2 ps
ECO hold WNS (flow)            +8.1 ps     +5.9 ps
Global-route overflow          2,740       6,518
Router DRC after ECO           0           0
Sign-off slack items           39 of 39    39 of 39
Sign-off slew misses           28          0
Rule report                    clean       3 misses
=============================  ==========  ==========

(a) after the repairs, though the tree was built in BUFx6f.

2 Result
========

The global-route overflow rose from 2,740 to 6,518 tracks over the
derated capacity, with no edge short of real tracks, and detailed routing
stayed clean. The larger tree buffers and the slew buffers add cells, but
the cause of the rise was not isolated.

The slew misses are gone: sign-off reported that nothing fails under the
two pending slew rows, which were then removed. Its slack check passed 39
of 39 items and its clocks check 16 of 16. The electrical check itself
reported only the two stale pending rows::

   FAIL  electrical   13 of 15 items passed
     fail pending/slew/func/SS: nothing fails under the pending row rpu:electrical:slew/func/SS: remove the row
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed

The ECO stage's setup figure fell to +7.2 ps, because its slew repair with the 20% margin
buffered more nets, and sign-off still found every slack item met.

The rule report found three short M4 wires on the clk_core root net::

   clknet_0_clk_core M4 (176.496 59.088) (176.616 59.112)

It is a U-turn of 0.12 um at the foot of the channel between SRAMs a2
and b2, 1.4 um from a power via stack (M5 to M8 at 175.068, 58.640) and
inside the band of the M8 strap above it. R05 showed the same kind of
U-turn right under a via stack, and R06 had none. The cause in R07 was
not isolated further. The miss stands in ``signoff/pending`` under the
project's own key. Keeping the power via stacks out of the rows where
the trunk crosses the channels, or reserving an M6 track there for the
trunk, are the fixes to try next; neither was tried in this run.
