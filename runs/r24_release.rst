..
   -------------------------------------------------------------------
   r24_release.rst  Sign-off of release 1.1 from a clean checkout
   -------------------------------------------------------------------

=======================================
R24 Release 1.1 sign-off, SIGNOFF PASS
=======================================

1 Run
=====

Release 1.1 is commit 2679893. A fresh clone of that
commit, beside the locked limits and with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record`` once, with 8 threads:
synthesis, the whole flow to the ECO stage, the sign-off command and the
own checks, in 53.5 minutes. CI ran beside it for the first 20 minutes.
The release commit changes documents and run records only against
commit 12c863b of R23. The summary reads::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 215 s
   PASS  mutants      2 of 2 items passed, 580 s
   PASS  lvs          7 of 7 items passed, 1016 s
   PASS  electrical   13 of 13 items passed, 1731 s
   PASS  slack        39 of 39 items passed, 1744 s
   PASS  gatesim      24 of 24 items passed, 1835 s
   PASS  routing      6 of 6 items passed, 2030 s
   PASS  drc          3 of 3 items passed, 2036 s
   PASS  clocks       16 of 16 items passed, 2547 s
   PASS  ir           2 of 2 items passed, 2556 s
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

The synthesized netlist and the final DEF of R24 have the same SHA-256
as those of R23 (DEF ``b05f374a47034c6e...``, netlist
``3d06af02d67735ef...``). The 17 figures that ``--record`` wrote to
``runs/signoff.csv`` are equal to R23's, so the file is unchanged, and of
every figure in the sign-off command's report only the bench's
simulation time differs (33.6 s against 33.5 s). The own checks' figures
are equal too. Every figure of the README's target table was compared
with this run and matched, as the table below shows for the main ones.

======================================  ==============  ==============
Figure                                  README (R23)    R24
======================================  ==============  ==============
Setup slack, func, SS                   +28.8 ps        +28.8 ps
Hold slack, FF                          +6.1 ps         +6.1 ps
clk_core skew (own check)               46.1 ps         46.1 ps
Frame latency                           535,916         535,916
Static IR drop, VSS and VDD             1.16%, 0.92%    1.16%, 0.92%
SLVT share                              14.7%           14.7%
Final standard cells                    78,124          78,124
Die area                                43,147 um2      43,147 um2
Workload power, TT                      73.5 mW         73.5 mW
======================================  ==============  ==============

3 Hand-off
==========

The views were built and read back by ``make views-readback`` in the
clone of R23, whose layout R24 repeats bit for bit, and
``make power-share`` gave 51.7 mW over the window of the workload run
(``views_readback.rst``). CI (``.ci/run`` with an empty HOME, 4 threads)
passed all 8 steps on the release commit in 20.1 minutes, beside this
run.

4 Not checked
=============

The abstract was not tried in a chip-level route. The views were not
built a second time in R24's clone. The mutants that the sign-off
command leaves are those of the record R02.
