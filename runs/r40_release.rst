..
   -------------------------------------------------------------------
   r40_release.rst  Runs R40 to R43, release 1.4
   -------------------------------------------------------------------

===========================
R40 to R43: release 1.4
===========================

1 Runs
======

A fresh clone of commit 7170d3a with an empty build folder (a link to a
new folder under /var/cache) built the four designs with ``make eco`` and
``make synth``: ``rpu`` and ``rpu-1150`` as their base stages, and
``rpu-eco1`` and ``rpu-1150-eco1`` from those bases. The bases' DEFs
equal release 1.3's (SHA-256 7ba1c8e9... and 1c2c3f37..., as R34 and
R35), so the change was applied, and the changed designs' DEFs equal
those of R38 and R39 (369d7db5... and 72d485a5...), with the same final
netlists (0ca598e4... and a349c7ca...) and patched syntheses (fd2f4ba2...
and f9445ac7...). The clone built with 4 threads and the records with 8.
``make signoff SIGNOFF_FLAGS=--release`` then ran for each design, one
at a time. The verdicts were::

   SIGNOFF PASS rpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpu-1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpu-eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rpu-1150-eco1: 31 passed; not applicable: antenna, rebuilt, levels

The record check passed in every run: the bases against release 1.3's
rows of ``runs/signoff.csv`` and the changed designs against R38's and
R39's (19 of 19 items). In R42 and R43 ``frozen`` passed 13 of 13, the
goals 7 of 7 with no cell added, removed, resized or moved, and
``faults`` 6 of 6. Each ``make signoff`` ended with exit status 0. Every own check of ``make signoff`` passed for all four: the rule
report (0 trunk, 0 reserved-track and 0 padding violations), the scan
shift through all eight chains (13,965 scan flops), the four-state reset
check on the RTL and the netlist, the targets check (9 of 9), the pin
comparison with release 1.1's list (126 pins equal) and the spare check
(17 pins of 5 used spares on their listed nets in the changed designs).
``make abstract-compare`` found every LEF abstract equal to release
1.1's. CI (``.ci/run`` with an empty HOME and 4 threads) passed 9 of 9
steps on the release commit in 14.1 minutes, beside the run of R40.

2 Paths beside the base
=======================

The paths were timed by ``make worst-paths`` and ``make tready-paths`` on
each run's netlist and parasitics with the design's hand-off SDC, the
bases in the release clone (R40, R41) and the changed designs from the
records (R38, R39), whose layouts R42 and R43 repeat, and set side by side
with ``scripts/paths_compare.py``.

The 20 worst setup endpoints at SS and the 10 worst hold endpoints at FF
of each mode are those of the base with the same slack to 0.1 ps in
``rpu-eco1``. In ``rpu-1150-eco1`` the hold lists of both modes and the
shift setup list are the base's, and the functional setup list at SS
gains ``u_egress.read_ptr[2]`` and ``read_ptr[4]`` from ``m_axis_tready``
at +34.3 ps (+37.0 ps in the base, just outside its 20), which push out
two accumulator and reciprocal endpoints at +35.4 and +36.1 ps. The worst
setup endpoint of each design does not move.

Every path from ``m_axis_tready`` is given by its worst endpoint in the
table below. Each changed design has 79 endpoints from the port, the
base's 78 and the change's register.

=======================================  =========  ==========  =========  ==========
Check                                    R40 rpu    R42 eco1    R41 grade  R43 eco1
=======================================  =========  ==========  =========  ==========
Setup at SS, func, worst                 +53.7 ps   +53.4 ps    +37.0 ps   +34.3 ps
Setup at SS, func, largest change        --         -10.3 ps    --         -11.7 ps
Setup at SS, the change's register       --         +223.1 ps   --         +88.2 ps
Hold at FF, func and shift, worst        +37.9 ps   +23.5 ps    +38.5 ps   +38.6 ps
Hold at FF, the change's register        --         +23.5 ps    --         +50.6 ps
Hold at FF, base endpoints, change       --         0 to +3.7   --         0 to +4.1
=======================================  =========  ==========  =========  ==========

In ``rpu-eco1`` the worst path stays on ``m_axis_tlast`` and moves by
0.3 ps. The largest setup changes, -10.3 ps on the output data
registers' enables, fall on paths with 59 ps or more left, through the
hold-buffered load branch that the change taps. In ``rpu-1150-eco1`` the
worst path stays on ``read_ptr[2]`` and loses 2.7 ps to coupling with the
rerouted wires, and the output data registers lose up to 11.7 ps through
the tapped branch, to +35.3 ps at the least. The shift mode's setup
paths from the port have over 7.5 ns left. No hold fix was needed, so no
spare buffer was used for hold.

3 Hand-off
==========

``make views`` wrote the GDS, LEF, Liberty, netlist, SPEF and one SDC a
mode for both changed designs, and ``make views-readback`` read them back
with no mismatch (runs/views_readback.rst). ``make sdc-readback`` gave
every slack within 1 ps of sign-off's but the functional setup at TT and
FF, which the reference register explains: 1.2 to 1.4 ps in ``rpu-eco1``
and 3.6 to 3.7 ps in ``rpu-1150-eco1``, on paths from ``m_axis_tready``,
as in release 1.3. The trial chip on both changed designs' abstracts
routed with router DRC 0 and 0 failed checks (runs/chip_trial.rst).

4 Not run
=========

The views, the read-backs, the path comparisons, the power share and the
trial chip of the changed designs ran on the record runs' layouts, not in
the release clone, since R42 and R43 repeat those layouts bit for bit.
``make power-share`` gave 51.59 mW for ``rpu-eco1`` and 55.06 mW for
``rpu-1150-eco1`` in the workload window, the bases' figures of release
1.3, once the script named the patched copy's vectors from the project
root (its first run on ``rpu-eco1`` failed on a missing vector file).
``make check-scripts-negative`` ran on ``rpu-eco1`` and saw every own
check fail on its bad input, the spare used outside the list included.
``make sdc-readback-negative`` failed on a moved slack for both changed
designs, as it must.
