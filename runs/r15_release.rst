..
   -------------------------------------------------------------------
   r15_release.rst  Sign-off of release 1.0 from a clean checkout
   -------------------------------------------------------------------

=======================================
R15 Release 1.0 sign-off, SIGNOFF PASS
=======================================

1 Run
=====

Release 1.0 is commit 1cb686d. A fresh clone checked out
at that commit, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record`` once, with 8 threads: synthesis,
the whole flow to the ECO stage, the sign-off command and the own checks,
in 52.7 minutes. Beside R14 it carries the bench run
``reset_pix_queued``, the six shortened bench runs, the LEF abstract with
open reserved tracks, the SRAM notes of the Liberty views and the rule
report's new sections. The summary reads::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 233 s
   PASS  mutants      2 of 2 items passed, 458 s
   PASS  lvs          7 of 7 items passed, 943 s
   PASS  slack        39 of 39 items passed, 1672 s
   PASS  gatesim      24 of 24 items passed, 1877 s
   PASS  routing      6 of 6 items passed, 2213 s
   PASS  ir           2 of 2 items passed, 2408 s
   PASS  clocks       16 of 16 items passed, 2455 s
   SIGNOFF PASS rpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   rule_report: 0 trunk, 0 reserved-track and 0 padding violations
   scan_shift_check: PASS (8 chains, 13893 scan flops)
   reset_check rtl power_up: PASS
   reset_check rtl core_gated: PASS
   reset_check netlist power_up: PASS
   reset_check netlist core_gated: PASS
   targets_check: PASS (8 of 8 targets met)

2 Against the README
====================

The synthesized netlist and the final DEF of R15 have the same SHA-256
as those of R14 (DEF ``dff12938fd6782e7...``), because nothing that
places or routes changed between the two commits. The 17 figures that
``--record`` wrote to ``runs/signoff.csv`` are equal to R14's, and so
are the own checks' figures. Every figure of the README's target table
was compared with this run and matched, as the table below shows for
the main ones.

======================================  ==============  ==============
Figure                                  README (R14)    R15
======================================  ==============  ==============
Setup slack, func, SS                   +26.9 ps        +26.9 ps
Hold slack, FF                          +4.1 ps         +4.1 ps
clk_core skew (own check)               50.9 ps         50.9 ps
Frame latency                           535,916         535,916
Static IR drop, VSS and VDD             1.16%, 0.97%    1.16%, 0.97%
SLVT share                              13.6%           13.6%
Die area                                43,147 um2      43,147 um2
Workload power, TT                      73.8 mW         73.8 mW
======================================  ==============  ==============

The bench had 12 runs, the most that the sign-off command's design check
allows, and took 34.0 s of simulation against R14's 38.1 s, under the
40 s guidance. Both runs shared the machine with other work, so the
times are loaded figures. The gate-level check ran 24 items against
R14's 22, since the new bench run is simulated on both netlists.

3 Hand-off
==========

In the same clone, ``make views-readback`` built the six views from the
release layout and read them back without a mismatch, and
``make power-share`` gave 52.0 mW over a window of the workload run
(``views_readback.rst``). CI (``.ci/run`` with an empty HOME, 4 threads)
passed all 8 steps on the release commit in 15.4 minutes.

4 Not checked
=============

The abstract was not tried in a chip-level route. The mutants that the
sign-off command leaves are those of the record R02.
