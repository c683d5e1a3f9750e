..
   -------------------------------------------------------------------
   r34_release.rst  Sign-off of release 1.3 from clean checkouts
   -------------------------------------------------------------------

==============================================
R34 and R35 Release 1.3 sign-off, both designs
==============================================

1 Runs
======

Release 1.3 is commit ebccd06. It holds ``rpu`` at 943 ps and
``rpu-1150`` at 870 ps, both with 709 spare cells in their base layers.
Every run below started from a fresh clone beside the locked limits, with
an empty build folder. The flow ran with 4 threads and the sign-off
command with 8, one whole sign-off at a time.

===  =======  ========  =====================================  ===========================
Run  Commit   Design    Command                                Verdict
===  =======  ========  =====================================  ===========================
R32  b22951c  rpu       ``make signoff`` with ``--record``     SIGNOFF PASS rpu
R33  b22951c  rpu-1150  ``make signoff GRADE=rpu-1150`` with   SIGNOFF PASS rpu-1150
                        ``--record``
R34  ebccd06  rpu       ``make signoff`` with ``--release``    SIGNOFF PASS rpu
R35  ebccd06  rpu-1150  ``make signoff GRADE=rpu-1150`` with   SIGNOFF PASS rpu-1150
                        ``--release``
===  =======  ========  =====================================  ===========================

R32 and R33 wrote the records (``runs/r31_spares.rst`` gives their
figures), and the release commit adds their rows to ``runs/signoff.csv``
beside the regenerated tables, pictures and review table, with no change
to the RTL, constraints, flow or scripts against b22951c. R34 and R35
built the same netlists and DEFs with the same SHA-256 (netlists
3d06af02... and a55940a9..., DEFs 7ba1c8e9... and 1c2c3f37...), and both
LEF abstracts have release 1.1's SHA-256 (7a59e3fd...).

2 Summaries
===========

The summary of R34, the released design, reads as follows. Its sign-off
checks took 30 minutes after the flow, with the grade's flow and CI
beside them::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 86 s
   PASS  lvs          7 of 7 items passed, 693 s
   PASS  slack        39 of 39 items passed, 1093 s
   PASS  gatesim      24 of 24 items passed, 1328 s
   PASS  drc          3 of 3 items passed, 1486 s
   PASS  clocks       16 of 16 items passed, 1727 s
   PASS  ir           2 of 2 items passed, 1791 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   rule_report: 0 trunk, 0 reserved-track and 0 padding violations
   scan_shift_check: PASS (8 chains, 13965 scan flops)
   targets_check: PASS (9 of 9 targets met)
   pin_list: PASS: 126 pins of build/rpu/7_eco/rpu.def equal flow/rpu/pins.txt
   spare_check: every island complete, tied and within reach

The summary of R35, the grade, reads as follows, with its sign-off
checks taking 28 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 82 s
   PASS  lvs          7 of 7 items passed, 556 s
   PASS  slack        39 of 39 items passed, 758 s
   PASS  gatesim      24 of 24 items passed, 1040 s
   PASS  drc          3 of 3 items passed, 1293 s
   PASS  clocks       16 of 16 items passed, 1332 s
   PASS  ir           2 of 2 items passed, 1666 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpu-1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   rule_report: 0 trunk, 0 reserved-track and 0 padding violations
   scan_shift_check: PASS (8 chains, 13965 scan flops)
   targets_check: PASS (9 of 9 targets met)
   pin_list: PASS: 126 pins of build/rpu-1150/7_eco/rpu.def equal flow/rpu/pins.txt
   spare_check: every island complete, tied and within reach

The four-state reset check passed on the RTL and the synthesized netlist
in both runs (``power_up`` and ``core_gated``).

3 Hand-off
==========

In the clone of R32 and R33, whose layouts R34 and R35 repeat, ``make
views`` wrote both designs' views and ``make views-readback`` read them
back with no mismatch (``views_readback.rst``). ``make sdc-readback``
timed each design's hand-off SDCs in a bare environment on sign-off's
netlist and parasitics: all twelve slacks of each agree within 1 ps but
the functional setup at TT and FF, on a path from ``m_axis_tready``,
which differ by 1.25 and 1.37 ps in ``rpu`` and 3.62 and 3.73 ps in the grade and are
explained by the named reference register, clocked 1.2 to 3.7 ps from
the register that sign-off takes at that corner. The grade's lines read::

   func   TT     setup        138.90       142.52        3.62  reference register -3.60 ps, m_axis_tready to u_egress.read_ptr[2]$_SDFFE_PP0P_
   func   FF     setup        191.35       195.08        3.73  reference register -3.70 ps, m_axis_tready to u_egress.read_ptr_plus[1]$_SDFFE_PP0P_
   sdc_compare: PASS: 12 slacks within 1 ps of sign-off's, 2 of them after the reference register

``make sdc-readback-negative`` saw the comparison fail on a slack moved by
5 ps for each design. ``make chip-trial`` routed the trial chip over each
design's abstract with router DRC 0 and every check passed
(``chip_trial.rst``). ``make power-share`` gave 51.59 mW (``rpu``) and
55.06 mW (``rpu-1150``) in the workload window. CI (``.ci/run`` with an
empty HOME and 4 threads) passed 8 of 8 steps on commit ebccd06 in 13.2
minutes.
