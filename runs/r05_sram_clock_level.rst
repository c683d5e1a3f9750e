..
   -------------------------------------------------------------------
   r05_sram_clock_level.rst  SRAM clocks at the leaf level, second sign-off
   -------------------------------------------------------------------

===================================================
R05 SRAM clocks at the leaf level and sign-off
===================================================

1 Run
=====

The flow of R04 was changed in one place: each SRAM clock pin now hangs,
through its own buffer, on the net that feeds the nearest ungated leaf
buffer, in place of the leaf net itself. The whole flow ran again from
synthesis (66,481 cells) in about 10 minutes with 8 threads, and the
sign-off command ran on its ECO database and GDS.

The table below compares the clk_core arrivals of R04 and R05, at the
slow corner with propagated clocks and the extracted parasitics, as the
project's skew check reports them.

======================  ==================  ==================
Figure                  R04                 R05
======================  ==================  ==================
Register clock pins     325.5 to 370.7 ps   324.7 to 382.8 ps
SRAM clock pins         397.5 to 438.0 ps   363.6 to 382.8 ps
Spread (target 80 ps)   112.5 ps            58.1 ps
Route setup WNS         +29.1 ps            +18.2 ps
ECO hold WNS (func)     +7.6 ps             +5.8 ps
Global-route overflow   2,798               2,749
======================  ==================  ==================

2 Rule report
=============

The manufacturability rule report, clean on R04, found six short M4
wires on the first-level clk_core trunk net in R05::

   1 Clock trunk on M5 M6 M7
     Trunk nets: 144 (144 routed), leaf nets: 653
     Wires below the trunk layers outside pin access: 6
       clknet_1_0__f_clk_core M4 (123.072 63.744) (123.384 63.768)
       clknet_1_0__f_clk_core M4 (117.312 63.744) (117.624 63.768)

They are two U-turns of 0.29 um, where a horizontal run of the trunk in
the channel between SRAMs a1 and b1 passes under the M5 straps and their
via stacks to M8, which block M6 at those points. Rerouting the net alone
on the routed database, once as it was and once with another router seed,
gave the same two U-turns. The reserved tracks and the padding were
clean. The miss stands open in ``signoff/pending``.

3 Sign-off
==========

The sign-off command ran for 47 minutes and gave SIGNOFF FAIL with 27
checks passed and one failed::

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 42 pins over; worst u_accumulator.lanes[0].u_lane.sums[45]/SE 0.3535 ns (at most 0.32)
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed

All the misses of R03 but this one were gone: every port has a buffer,
the shift-mode hold is met, and the clock pins' slew is at most 31.5 ps
against 60. The table below gives its main figures.

===========================  ==========
Figure                       R05
===========================  ==========
Setup slack (func, SS)       +28.3 ps
Hold slack (func, FF)        +5.5 ps
Hold slack (shift, FF)       +5.5 ps
Clock skew (sign-off)        41.1 ps
Clock slew at pins (TT)      31.5 ps
IR drop                      1.16%
Power (workload)             74.2 mW
Utilization                  56.5%
===========================  ==========

The 42 slow scan-enable pins were the last of the tree's groups of 16
BUFx4 loads in lane 0. The tree now has 12 loads a BUFx6f, and the ECO
stage also runs the slew and capacitance repair on the extracted
parasitics before its timing repair (R06).
