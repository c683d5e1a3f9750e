..
   -------------------------------------------------------------------
   r23_closing.rst  Closing sign-off of the full-length pixel-path region
   -------------------------------------------------------------------

==================================
R23 Closing sign-off, SIGNOFF PASS
==================================

1 Run
=====

A fresh clone of commit 12c863b, beside the locked limits and with an
empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record`` with 8
threads. Its flow is that of R22 (``r16_hold_and_regions``): the
pixel-path region at the band's full length and a hold margin of 0 with
its unit stated. The final DEF has the same SHA-256 as R22's. The run
took 67 minutes, the flow 10 of them, while the view read-back and the
workload power ran beside it. ``runs/signoff.csv`` is this run's record.

The sign-off command's summary reads::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  mutants      2 of 2 items passed, 523 s
   PASS  lvs          7 of 7 items passed, 1021 s
   PASS  gatesim      24 of 24 items passed, 2085 s
   PASS  electrical   13 of 13 items passed, 2112 s
   PASS  slack        39 of 39 items passed, 2131 s
   PASS  drc          3 of 3 items passed, 2585 s
   PASS  routing      6 of 6 items passed, 2615 s
   PASS  clocks       16 of 16 items passed, 3175 s
   PASS  ir           2 of 2 items passed, 3260 s
   SIGNOFF PASS rpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks that ``make signoff`` runs after it all passed::

   rule_report: 0 trunk, 0 reserved-track and 0 padding violations
   scan_shift_check: PASS (8 chains, 13893 scan flops)
   reset_check rtl power_up: PASS
   reset_check rtl core_gated: PASS
   reset_check netlist power_up: PASS
   reset_check netlist core_gated: PASS
   targets_check: PASS (8 of 8 targets met)

2 Figures
=========

The table below sets this run beside R14, the closing run of release
1.0. Timing is the sign-off command's, with 5% OCV and the uncertainties
of the specification.

======================================  ================  ================
Figure                                  R14               R23
======================================  ================  ================
Verdict                                 PASS              PASS
Setup slack, func, SS                   +26.9 ps          +28.8 ps
Hold slack, FF (both modes)             +4.1 ps           +6.1 ps
Hold slack, SS (both modes)             +6.0 ps           +14.6 ps
Setup slack, shift, SS                  +191.0 ps         +197.1 ps
clk_core skew (own check)               50.9 ps           46.1 ps
Port register skew, clk_core, SS        16.8 ps           14.9 ps
Mean clock arrival, clk_core, SS/FF     295.4 / 164.9 ps  321.8 / 184.0 ps
Mean clock arrival, clk_pix, SS/FF      153.1 / 88.8 ps   153.2 / 88.2 ps
Static IR drop, VSS / VDD               1.16% / 0.97%     1.16% / 0.92%
Workload power (TT)                     73.8 mW           73.5 mW
Final standard cells                    79,559            78,124
Final utilization                       57.3%             57.3%
SLVT share of cells                     13.6%             14.7%
Wire length                             978,893 um        910,731 um
Global-route overflow (derated)         6                 1
Router DRC                              0                 0
Clock trunk wires below M5              0                 0
======================================  ================  ================

The synthesized netlist (66,705 cells) and the outline are those of R14.
The wire is 7% shorter. The clk_core tree has 164 trunk nets against
124 and its mean arrival is 26 ps later at SS, so the Liberty views'
arcs carry that much more insertion delay.

3 Worst paths
=============

3.1 Setup at SS, func
---------------------

The sign-off command reports five endpoints for each path group. The ten
worst setup endpoints below come from a timing query on the same
database with the sign-off command's SS parasitics, whose worst slack
(+28.3 ps) is within 0.6 ps of the command's. They fall into two groups.

==========================================================  ========  ===================
Group                                                       Paths     Slack
==========================================================  ========  ===================
Solver ``held`` registers to the warp's pixel accumulators  5         +28.3 to +37.0 ps
Reciprocal, stage 5 remainder to stage 6 remainder          5         +37.0 to +40.0 ps
==========================================================  ========  ===================

The solver's ``held`` registers sit behind two clock gates and drive the
warp in the south-west corner, so the path starts late and carries slew
buffers before the accumulator's carry logic::

   0.3484 ^ u_solver.elements[0].held[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
   0.4235 ^ u_solver.elements[0].held[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   0.5197 ^ load_slew16894/Y (BUFx5_ASAP7_75t_R)
   1.1699 ^ u_warp.term[0].pixel_acc[32]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   0.0288   slack (MET)

In R14 the solver's own update was the worst group. The east input
(``m_axis_tready`` to the output registers) has +54.7 ps, against
+31.4 ps in R14, and the east outputs' clock to output +153.4 ps.

3.2 Hold at FF, both modes
--------------------------

The ten worst hold endpoints in the flow's ECO report are scan-in pins
fed straight from the previous flop of their chain, +6.2 to +8.2 ps: in
the accumulator lanes (6), the solver (2), the reciprocal (1) and the
sampler (1). The sign-off command's worst is the lane 7 one::

   u_accumulator.lanes[7].u_lane.right[9]$_DFF_P_/QN to
   u_accumulator.lanes[7].u_lane.right[8]$_DFF_P_/SI   +6.1 ps

The least hold slack of a port path is +11.9 ps, from the west input
``s_axis_tdata[27]`` to the input FIFO.

4 Rule report
=============

The rule report's trunk section on this layout reads::

   1 Clock trunk on M5 M6 M7
     Trunk nets: 164 (164 routed), leaf nets: 647
     Wires below the trunk layers outside pin access: 0

Every layout since R08 has had no trunk wire below M5 outside pin
access. ``doc/rule_report.txt`` is this run's report.

5 Not checked
=============

The mutants check passed at 90% (27 of 30) and 85% of the control
mutants, with the survivors of the record R02. The SRAM view is typical
only, so the SRAM paths, the SRAM power and the IR drop are estimates.
The hold figures leave 6.1 ps over the 8 ps uncertainty, which is the
least margin of the block. One gcell edge is one track over the derated
capacity (``r16_hold_and_regions``).
