..
   -------------------------------------------------------------------
   r27_release.rst  Sign-off of release 1.2 from clean checkouts
   -------------------------------------------------------------------

=============================================
R27 to R30 Release 1.2 sign-off, both grades
=============================================

1 Runs
======

Release 1.2 is commit 7c5da9e. It holds the released design ``rpu`` at
943 ps and the grade ``rpu-1150`` at 870 ps, with the same RTL. Every run
below started from a fresh clone beside the locked limits, with an empty
build folder and 8 threads.

===  =======  ========  =====================================  ===========================
Run  Commit   Design    Command                                Verdict
===  =======  ========  =====================================  ===========================
R27  00144da  rpu       ``make signoff`` with ``--record``     SIGNOFF ERROR, refused
                        and ``--release``
R28  00144da  rpu-1150  ``make signoff GRADE=rpu-1150`` with   SIGNOFF PASS rpu-1150
                        ``--record``
R29  7c5da9e  rpu       ``make signoff`` with ``--release``    SIGNOFF PASS rpu
R30  7c5da9e  rpu-1150  ``make signoff GRADE=rpu-1150`` with   SIGNOFF PASS rpu-1150
                        ``--release``
===  =======  ========  =====================================  ===========================

R27 stopped at once with the line below, because the sign-off command
compares a release with the record and will not write the record in the
same run. Its own checks then ran on the released design's layout and
passed, but the targets check, which found no bench log::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

R28 therefore recorded the grade's figures in a run of its own, and the
release commit 7c5da9e adds those 17 rows to ``runs/signoff.csv`` and
changes nothing else against 00144da. R29 and R30 are the release runs.

2 Summaries
===========

The summary of R29, the released design, reads as follows. Its flow
took 7 minutes of the 58.4-minute run, with the grade's flow and CI
beside it::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 172 s
   PASS  lvs          7 of 7 items passed, 938 s
   PASS  slack        39 of 39 items passed, 1710 s
   PASS  gatesim      24 of 24 items passed, 1988 s
   PASS  drc          3 of 3 items passed, 2195 s
   PASS  clocks       16 of 16 items passed, 2796 s
   PASS  ir           2 of 2 items passed, 2815 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   rule_report: 0 trunk, 0 reserved-track and 0 padding violations
   scan_shift_check: PASS (8 chains, 13893 scan flops)
   reset_check rtl power_up: PASS
   reset_check rtl core_gated: PASS
   reset_check netlist power_up: PASS
   reset_check netlist core_gated: PASS
   targets_check: PASS (8 of 8 targets met)
   pin_list: PASS: 126 pins of build/rpu/7_eco/rpu.def equal flow/rpu/pins.txt

The summary of R28, which recorded the grade, reads::

   PASS  slack        39 of 39 items passed, 1282 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rpu-1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its own checks passed as R29's did, with the pin comparison on
``build/rpu-1150/7_eco/rpu.def``. The summary of R30, the grade's
release run, reads::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 152 s
   PASS  lvs          7 of 7 items passed, 885 s
   PASS  slack        39 of 39 items passed, 1230 s
   PASS  gatesim      24 of 24 items passed, 1721 s
   PASS  drc          3 of 3 items passed, 1997 s
   PASS  clocks       16 of 16 items passed, 2274 s
   PASS  ir           2 of 2 items passed, 2552 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpu-1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   rule_report: 0 trunk, 0 reserved-track and 0 padding violations
   scan_shift_check: PASS (8 chains, 13893 scan flops)
   reset_check netlist power_up: PASS
   reset_check netlist core_gated: PASS
   targets_check: PASS (8 of 8 targets met)
   pin_list: PASS: 126 pins of build/rpu-1150/7_eco/rpu.def equal flow/rpu/pins.txt

R30 took 46.5 minutes with its flow built beforehand in the same clone.
Setup is +10.2 ps at SS against 870 ps and hold +7.3 ps at FF, as in
R26 and R28.

3 Against the record
====================

The netlists and final DEFs of the release clone have the SHA-256 in the
table below, equal to those of the earlier runs named.

========  ===========================  ===========================  ===============
Design    Netlist (synthesis)          Final DEF                    Equal to
========  ===========================  ===========================  ===============
rpu       ``3d06af02d67735ef...``      ``b05f374a47034c6e...``      R23, R24
rpu-1150  ``a55940a9967a52a5...``      ``6b145fcdd615ce9c...``      R26, R28
========  ===========================  ===========================  ===============

R29's record check compared 19 figures with the rows that R23 wrote, and
R30's with the rows that R28 wrote, and both passed. The bench's
simulation time (35.3 s in R29, 34.4 s in R30) is the only figure of the
reports that moved.

4 Hand-off
==========

``make views`` wrote the views of both grades in the release clone, and
the two LEF abstracts are equal byte for byte. ``make views-readback``
read both grades' views back with no mismatch in the clone of R27 and
R28 (commit 00144da), whose layouts R29 and R30 repeat bit for bit
(``views_readback.rst``). The grade's Liberty views were written at 870 ps,
one corner a session.

``make sdc-readback`` timed each grade's hand-off SDCs in a bare
environment on the netlist and parasitics of R29 and R30. For ``rpu``
the twelve slacks agree with sign-off's within 0.01 ps except the
functional setup at TT (-1.96 ps) and FF (-1.18 ps), both on
``m_axis_tready`` paths whose reference registers differ by 1.90 and
1.20 ps::

   func   TT     setup        166.71       164.75       -1.96  reference register +1.90 ps, m_axis_tready to u_egress.m_axis_tlast$_SDFFE_PP0P_
   func   FF     setup        220.02       218.84       -1.18  reference register +1.20 ps, m_axis_tready to u_egress.m_axis_tuser$_SDFFE_PP0P_
   sdc_compare: PASS: 12 slacks within 1 ps of sign-off's, 2 of them after the reference register

For ``rpu-1150`` only the functional setup at TT differs by more than
1 ps, on the same kind of path::

   func   TT     setup        134.04       132.78       -1.26  reference register +1.30 ps, m_axis_tready to u_egress.m_axis_tlast$_SDFFE_PP0P_
   sdc_compare: PASS: 12 slacks within 1 ps of sign-off's, 1 of them after the reference register

``make path-groups`` on R30 gave the grade's groups of ``r25_grade.rst``
unchanged, ``m_axis_tready`` to the output registers at +39.5 ps.

``make sdc-readback-negative`` moved one slack by 5 ps and the comparison
failed on it, as it must. ``make chip-trial`` on both abstracts gave the
figures of ``chip_trial.rst``. ``make power-share`` on the grade's layout
gave 55.1 mW over the window of the workload run, against 51.7 mW for
``rpu`` (``views_readback.rst``). CI (``.ci/run`` with an empty HOME,
4 threads) passed all 8 steps on the release commit in 19.1 minutes.

5 Not checked
=============

The mutants that the sign-off command leaves are those of the record
R02. The trial chip holds no standard cells and leaves the block's
signal pins unwired. The grade's workload power by group was taken on
the R26 layout, which R28 and R30 rebuilt with the same SHA-256, and
not in the release clone.
