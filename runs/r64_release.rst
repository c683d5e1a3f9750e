..
   -------------------------------------------------------------------
   r64_release.rst  Release 1.6: six designs from a clean checkout
   -------------------------------------------------------------------

==================================================
R64 to R69: release 1.6 from a clean checkout
==================================================

1 Runs
======

Release 1.6 is commit 2a172e5. A fresh clone of it, with ``build/`` a
link to a new empty folder under /var/cache, was given ``make signoff
SIGNOFF_FLAGS=--release GRADE=G`` alone for each design, in the order
below, one whole sign-off at a time and with ``free`` checked before
each. ``rpu-b0`` came first, so that its build, which needs the changed
designs' patched copy for its bench and vectors, started from the empty
folder. The commands were::

   git clone -q /work/main /work/rel16
   mkdir -p /var/cache/rel16-build
   cd /work/rel16 && git checkout -q 2a172e5 && ln -s /var/cache/rel16-build build
   make signoff SIGNOFF_FLAGS=--release GRADE=rpu-b0          # R64
   make signoff SIGNOFF_FLAGS=--release GRADE=rpu-b0-1150     # R65
   make signoff SIGNOFF_FLAGS=--release GRADE=rpu             # R66
   make signoff SIGNOFF_FLAGS=--release GRADE=rpu-1150        # R67
   make signoff SIGNOFF_FLAGS=--release GRADE=rpu-eco1        # R68
   make signoff SIGNOFF_FLAGS=--release GRADE=rpu-1150-eco1   # R69

Each ``make signoff`` built what its design needs, ran the sign-off
command and the own checks, and ended with exit status 0. The verdicts
were::

   SIGNOFF PASS rpu-b0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rpu-b0-1150: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpu-1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpu-eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rpu-1150-eco1: 31 passed; not applicable: antenna, rebuilt, levels

The record check passed in every run: ``rpu-b0`` against R62's row of
``runs/signoff.csv``, ``rpu-b0-1150`` against R58's (which R63 repeated),
the bases against release 1.3's rows and the changed designs against
R38's and R39's. Every own check passed for all six: the rule report (0
trunk, 0 reserved-track and 0 padding violations), the scan shift
through all eight chains (13,971 scan flops in the B0 designs, 13,965 in
the others), the four-state reset check on the RTL and the netlist, the
targets check (9 of 9), the pin comparison with release 1.1's list (126
pins equal) and the spare check, and in both B0 designs the check that
every SRAM is clocked through its own gate and the lockstep check of
B0's RTL against A1's (12 of 12 runs). The wall times at 8 threads are
given in the table below, with the SHA-256 prefixes of the final DEF and
the synthesis.

=====  =================  ==========  ================  ================  =============
Run    Design             Wall time   Final DEF         Synthesis         Equal to
=====  =================  ==========  ================  ================  =============
R64    ``rpu-b0``         56.9 min    59faf2456959ed62  33e2498261466292  R62 figures
R65    ``rpu-b0-1150``    67.9 min    94e349804b81ce68  150888fb3095f09b  R63
R66    ``rpu``            50.2 min    7ba1c8e9513df77d  3d06af02d67735ef  R34, R40, R53
R67    ``rpu-1150``       61.2 min    1c2c3f37407323e2  a55940a9967a52a5  R35, R41, R54
R68    ``rpu-eco1``       52.1 min    369d7db523ff411d  fd2f4ba25a7d0324  R38, R42, R55
R69    ``rpu-1150-eco1``  49.9 min    72d485a5259963be  f9445ac74cda0dc8  R39, R43, R56
=====  =================  ==========  ================  ================  =============

Every run shared the machine with other work: CI beside R64 and R65,
and the hand-off checks of R63, rebuilds of the A1 layouts for the mode
power and their path and power runs beside R64 to R67. The same
sign-offs took 20.6 to 28.5 minutes in release 1.5, so the wall times
above measure the machine's load, not the flow. The four A designs'
DEFs and syntheses equal release 1.5's (R53 to R56), so the A stepping
rebuilt bit for bit. ``rpu-b0``'s final DEF differs from R51's, since
B0's clock-tree stage changed in this release; R64 repeated the figures
of R62, its record run, and R65's DEF equals R63's.

2 The sign-off command's RTL check
==================================

In every design the sign-off command's RTL check passed with a note that
part of its proof rests on simulation: the compare points in the
accumulator lanes' product registers (``part_high``) were compared over
20,000 random cycles rather than proved. The counts are given in the
table below.

=====  =================  ============================  ==============
Run    Design             Compare points on simulation  Compare points
=====  =================  ============================  ==============
R64    ``rpu-b0``         1,264                         42,955
R65    ``rpu-b0-1150``    1,263                         42,948
R66    ``rpu``            1,261                         42,930
R67    ``rpu-1150``       1,270                         42,930
R68    ``rpu-eco1``       1,263                         42,933
R69    ``rpu-1150-eco1``  1,270                         42,932
=====  =================  ============================  ==============

3 Hand-off checks of the B0 designs
===================================

The hand-off checks of ``rpu-b0-1150`` ran on R63's layout, which R65
repeats bit for bit, and those of ``rpu-b0`` on R64's layout in the
release clone, or on the same layout rebuilt in R63's clone where the
check writes into the working tree. The results are listed below.

* ``make abstract-compare``: the ``rpu-b0-1150`` abstract equals release
  1.1's.
* ``make views`` and ``make views-readback`` (``rpu-b0-1150``): the GDS
  agrees with the LEF outline and its 210 pin shapes, all 459 reserved
  M6 and 918 reserved M7 tracks are open, and the Liberty views hold 126
  signal pins of both corners.
* ``make sdc-readback`` (``rpu-b0-1150``): 12 slacks within 1 ps of
  sign-off's, 1 of them after the reference register (-1.80 ps on the
  functional setup at FF, a path from ``m_axis_tready``).
* ``make chip-trial GRADE=rpu-b0-1150``: routed over the block with no
  DRC violation and on reserved tracks only.
* ``make spare-table``: 709 spares in 40 islands in both B0 designs
  (``doc/spares_rpu-b0-1150.rst``, ``doc/spares_rpu-b0.rst``).
* ``make check-scripts-negative GRADE=rpu-b0-1150``: every own check
  failed on its bad input, the trunk check on a planted jog (``1 trunk
  wires below the trunk layers: clknet_0_clk_core on M4``) and the
  lockstep on ``b0/faults/stage_first_valid.patch`` included.
* ``make tready-paths``: the worst ``m_axis_tready`` setup path meets by
  +45.0 ps at SS in ``rpu-b0-1150`` and +37.0 ps in ``rpu-b0`` (R51
  +54.5 ps), and its hold by +27.0 and +29.9 ps at FF.
* ``make sram-paths``: see runs/r57_b0_1150.rst, section 6.

4 CI
====

CI (``.ci/run`` in a fresh clone of 2a172e5, empty HOME, 4 threads)
passed 11 of 11 steps in 26.3 minutes, beside R64 and R65: lint, the
benches of ``rpu``, ``rpu-eco1`` (with its faults) and ``rpu-b0`` with
coverage and mutants, three runs of the lockstep check, and for
``rpu-b0`` synthesis, the flow through global placement, the
equivalence proof, early sign-off and the floorplan check.
