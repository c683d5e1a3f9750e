..
   -------------------------------------------------------------------
   r44_clean_signoff.rst  make signoff alone from an empty build folder
   -------------------------------------------------------------------

=======================================================
R44 and R45: changed designs from an empty build folder
=======================================================

1 Fault
=======

A fresh clone of commit 70be4cc, with ``build/`` a link to a new empty
folder, was given ``make signoff GRADE=rpu-eco1`` and nothing else. Make
built the base ``rpu`` (DEF SHA-256 7ba1c8e9..., as R34) and the changed
layout (369d7db5..., as R38), and the sign-off command then failed on the
one file that nothing had built::

   ERROR size         0 of 1 items passed
           error run: files.synth: there is no file build/rpu-eco1/1_synth/rpu.v
   ERROR equiv        0 of 1 items passed
   ERROR gatesim      12 of 13 items passed
   FAIL  record       17 of 18 items passed
   SIGNOFF FAIL rpu-eco1 (not signed off): 27 passed; failed: gatesim, size, equiv, record

The own reset check failed for the same reason (``reset_check: FAIL:
netlist build/rpu-eco1/1_synth/rpu.v not found``). A changed design's
layout comes from its base's final database, so ``make eco`` never needs
the changed design's synthesis, and the ``signoff`` target depended on
``eco`` and the design file alone. ``rpu-1150-eco1`` behaves the same.
Release 1.4's clone (R40 to R43) had run ``make eco`` and ``make synth``
for each design before ``make signoff SIGNOFF_FLAGS=--release``, which
hid the fault. The README said only that the clone built the four
designs and ran ``make signoff`` for each.

2 Fix
=====

Commit 0aa6f30 makes ``signoff`` depend on ``synth``, and every check,
read-back and path report depend on what it reads: the reset check on
the RTL files and the synthesized netlist, the scan, pin, spare and
target checks and ``check-scripts-negative`` on the layout and the
netlist, ``abstract-compare`` and ``chip-trial`` on the layout, and
``sdc-readback``, ``path-groups``, ``worst-paths`` and ``tready-paths``
on ``views``. A report of the sign-off run itself (the bench log that the
targets check reads) is not rebuilt by the checks, and a missing one
fails them. No stage's inputs changed.

3 Runs
======

Each design was signed off in a clone of its own, one after the other,
with no other sign-off running. The commands were typed exactly as
below, with N = a for ``rpu-eco1`` and N = b for ``rpu-1150-eco1``::

   git clone -q /work/main /work/i22N
   mkdir -p /var/cache/i22N-build
   cd /work/i22N && git checkout -q 0aa6f30 && ln -s /var/cache/i22N-build build
   make signoff GRADE=rpu-eco1          # R44, in /work/i22a
   make signoff GRADE=rpu-1150-eco1     # R45, in /work/i22b

Each ``make signoff`` built the base, the changed layout and the patched
synthesis, ran the sign-off command and the own checks, and ended with
exit status 0, in 31.4 minutes (R44) and 28.7 minutes (R45) at 8
threads. The verdicts were::

   SIGNOFF PASS rpu-eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rpu-1150-eco1: 31 passed; not applicable: antenna, rebuilt, levels

The checks that had failed passed: ``size`` 2 of 2, ``equiv`` 6 of 6,
``gatesim`` 24 of 24 and ``record`` 19 of 19 in both, beside ``frozen``
13 of 13, ``goals`` 7 of 7 and ``faults`` 6 of 6. Every own check
passed in both: the rule report (0 trunk, 0 reserved-track and 0 padding
violations), the scan shift (8 chains, 13,965 scan flops), the reset
check on the RTL and the netlist (power-up and gated-core cases), the
targets check (9 of 9), the pins (126 equal to the list) and the spare
check.

4 Layouts
=========

The layouts and netlists that the two clones built equal the recorded
ones, as the table below gives by SHA-256 prefix.

=====  =================  =====================  ================  ===========
Run    Design             File                   SHA-256           Recorded in
=====  =================  =====================  ================  ===========
R44    ``rpu``            final DEF              7ba1c8e9513df77d  R34
R44    ``rpu``            synthesis              3d06af02d67735ef  R34
R44    ``rpu-eco1``       final DEF              369d7db523ff411d  R38
R44    ``rpu-eco1``       final netlist          0ca598e412086b3e  R38
R44    ``rpu-eco1``       patched synthesis      fd2f4ba25a7d0324  R38
R45    ``rpu-1150``       final DEF              1c2c3f37407323e2  R35
R45    ``rpu-1150``       synthesis              a55940a9967a52a5  R35
R45    ``rpu-1150-eco1``  final DEF              72d485a5259963be  R39
R45    ``rpu-1150-eco1``  final netlist          a349c7ca9e430d63  R39
R45    ``rpu-1150-eco1``  patched synthesis      f9445ac74cda0dc8  R39
=====  =================  =====================  ================  ===========

The bases ``rpu`` and ``rpu-1150`` were built but not signed off in these
clones. Their ``signoff`` target already built everything that it reads,
because their synthesis is the first stage of their own layout.
