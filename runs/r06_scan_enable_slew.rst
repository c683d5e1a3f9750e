..
   -------------------------------------------------------------------
   r06_scan_enable_slew.rst  Scan-enable tree and final sign-off run
   -------------------------------------------------------------------

==========================================
R06 Scan-enable slew and final sign-off
==========================================

1 Run
=====

The scan-enable tree was rebuilt with 12 loads a BUFx6f in place of 16
loads a BUFx4, and the ECO stage runs the slew and capacitance repair on
the extracted parasitics before its timing repair. The whole flow ran
from synthesis in 10 minutes with 8 threads. The table below compares its
figures with R05, at the slow corner.

=============================  ==========  ==========
Figure                         R05         R06
=============================  ==========  ==========
Scan-enable buffers, levels    1,092, 3    2,340, 4
Route setup WNS                +18.2 ps    +21.0 ps
ECO hold WNS (func)            +5.8 ps     +8.1 ps
Global-route overflow          2,749       2,740
Router DRC after ECO           0           0
clk_core skew (own check)      58.1 ps     44.7 ps
Rule report                    6 misses    clean
=============================  ==========  ==========

The rule report is clean again: the first-level trunk net no longer runs
along the row of via stacks in the channel between SRAMs a1 and b1, whose
U-turns R05 had shown. Nothing in the flow targeted that route, so a
later layout can meet the same via stacks again; the rule report is the
guard.

2 Sign-off
==========

The sign-off command ran for 50 minutes on the ECO database and its GDS
(``--record``, which wrote ``runs/signoff.csv``) and gave SIGNOFF FAIL
with 27 checks passed and one failed::

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 28 pins over; worst load_slew14002/A 0.3722 ns (at most 0.32),
       u_jacobian.fourth_residual[0]/SE 0.371 ns (at most 0.32)
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL rpu (not signed off): 27 passed; failed: electrical

The main figures are below, with the project's own checks on the same
layout.

===============================  ===============
Figure                           R06
===============================  ===============
Setup slack (func, SS)           +34.0 ps
Hold slack (func and shift, FF)  +7.6 ps
Setup slack (shift, SS)          +303.5 ps
Clock skew (sign-off)            41.4 ps
Clock slew at pins (TT)          33.1 ps
IR drop                          1.18% (8.3 mV)
Workload power                   74.3 mW
Final standard cells             77,385
Rule report                      clean
Scan shift, 8 chains             pass
Four-state reset, RTL, netlist   pass
Targets check                    8 of 8
===============================  ===============

3 Remaining slew misses
=======================

The 28 slow pins are again scan-enable loads. The netlist showed why the
stronger tree did not help: the functional constraints hold scan_en
constant, and the later repairs had shrunk the tree's buffers to BUFx2,
the smallest size, and added slew buffers of their own. A trial layout
with a 20% slew margin in every slew repair still had the tree in BUFx2
and 112 pins over the limit in a timing run of its own. The tree's
buffers are now kept as built (do-not-touch), so no repair can resize
them, while its nets stay open to the hold buffers of the shift mode. The
next run is to show the effect. Until then the miss
stands in ``signoff/pending``.
