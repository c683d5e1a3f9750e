..
   -------------------------------------------------------------------
   r52_release.rst  Release 1.5: five designs from a clean checkout
   -------------------------------------------------------------------

==================================================
R52 to R56: release 1.5 from a clean checkout
==================================================

1 Runs
======

Release 1.5 is commit f543c68. A fresh clone of it, with ``build/`` a
link to a new empty folder under /var/cache, was given ``make signoff
SIGNOFF_FLAGS=--release GRADE=G`` alone for each design, in the order
below, one whole sign-off at a time and with ``free`` checked before
each. ``rpu-b0`` came first, so that its build, which needs the changed
designs' patched copy for its bench and vectors, started from the empty
folder. The commands were typed as::

   git clone -q /work/main /work/rel15
   mkdir -p /var/cache/rel15-build
   cd /work/rel15 && git checkout -q f543c68 && ln -s /var/cache/rel15-build build
   make signoff SIGNOFF_FLAGS=--release GRADE=rpu-b0          # R52
   make signoff SIGNOFF_FLAGS=--release GRADE=rpu             # R53
   make signoff SIGNOFF_FLAGS=--release GRADE=rpu-1150        # R54
   make signoff SIGNOFF_FLAGS=--release GRADE=rpu-eco1        # R55
   make signoff SIGNOFF_FLAGS=--release GRADE=rpu-1150-eco1   # R56

Each ``make signoff`` built what its design needs, ran the sign-off
command and the own checks, and ended with exit status 0. The verdicts
were::

   SIGNOFF PASS rpu-b0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpu-1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpu-eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rpu-1150-eco1: 31 passed; not applicable: antenna, rebuilt, levels

The record check passed in every run (19 of 19 items): ``rpu-b0``
against R51's row of ``runs/signoff.csv``, the bases against release
1.3's rows and the changed designs against R38's and R39's. In R55 and
R56 ``frozen`` passed 13 of 13, the goals 7 of 7 and ``faults`` 6 of 6,
and in R52 the goals 4 of 4 (workload power 45.19 mW against at most
55.0) and ``faults`` 3 of 3. Every own
check passed for all five: the rule report (0 trunk, 0 reserved-track
and 0 padding violations), the scan shift through all eight chains
(13,971 scan flops in ``rpu-b0``, 13,965 in the others), the four-state
reset check on the RTL and the netlist, the targets check (9 of 9), the
pin comparison with release 1.1's list (126 pins equal) and the spare
check, and in ``rpu-b0`` the check that every SRAM is clocked through its
own gate. The wall times at 8 threads are given in the table below,
with the SHA-256 prefixes of the final DEF and the synthesis, each equal
to the recorded run's.

=====  =================  ==========  ================  ================  ===========
Run    Design             Wall time   Final DEF         Synthesis         Equal to
=====  =================  ==========  ================  ================  ===========
R52    ``rpu-b0``         28.5 min    d29148295852cfc1  33e2498261466292  R51
R53    ``rpu``            20.6 min    7ba1c8e9513df77d  3d06af02d67735ef  R34, R40
R54    ``rpu-1150``       21.0 min    1c2c3f37407323e2  a55940a9967a52a5  R35, R41
R55    ``rpu-eco1``       21.4 min    369d7db523ff411d  fd2f4ba25a7d0324  R38, R42
R56    ``rpu-1150-eco1``  20.7 min    72d485a5259963be  f9445ac74cda0dc8  R39, R43
=====  =================  ==========  ================  ================  ===========

``rpu-b0``'s build started from the empty folder, so it made the changed
designs' patched copy and its own, and the bases and changed designs
built after it. The later designs' builds reused what the earlier ones
had built in the same clone (the base ``rpu`` for ``rpu-eco1``), as a
single clone does. R44 and R45 had signed off both changed designs from
empty folders of their own with the same make files.

2 Hand-off checks of rpu-b0
===========================

The hand-off checks of ``rpu-b0`` ran on R51's layout in the working
tree, which R52 repeats bit for bit. The results are listed below.

* ``make abstract-compare``: the abstract equals release 1.1's.
* ``make views`` and ``make views-readback``: no mismatch in the LEF,
  the Liberty views or the GDS (runs/views_readback.rst).
* ``make sdc-readback``: 12 slacks within 1 ps of sign-off's, 2 of them
  after the reference register (-2.68 ps on the functional setup at FF,
  a path from ``m_axis_tready``); ``make sdc-readback-negative`` failed
  on a moved slack, as it must.
* ``make chip-trial GRADE=rpu-b0``: router DRC 0, every wire over the
  block on a reserved track (runs/chip_trial.rst).
* ``make spare-table`` and ``make check-spares``: 709 spares, every
  island complete (``doc/spares_rpu-b0.rst``).
* ``make check-scripts-negative GRADE=rpu-b0``: every own check failed
  on its bad input, the patch scope and the macro-gate bypass included.
* ``make tready-paths``: the worst ``m_axis_tready`` path meets by
  +54.5 ps at SS (A1 +53.4 ps), and ``make sram-paths`` as in
  runs/r46_b0.rst section 6.

3 CI
====

CI (``.ci/run`` in a fresh clone of f543c68, empty HOME, 4 threads)
passed 10 of 10 steps in 16.8 minutes, beside R52: lint, the benches of
``rpu``, ``rpu-eco1`` (with its six faults) and ``rpu-b0`` with coverage
and mutants, and for ``rpu-b0`` synthesis, the flow through global
placement, the equivalence proof, early sign-off and the floorplan
check. The same CI on commit 7df449c had failed at the floorplan check
(starting utilization 53.2% with four adders a lane), which led to the
shared adder.
