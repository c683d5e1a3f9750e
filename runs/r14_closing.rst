..
   -------------------------------------------------------------------
   r14_closing.rst  Closing sign-off from a clean checkout
   -------------------------------------------------------------------

==================================
R14 Closing sign-off, SIGNOFF PASS
==================================

1 Run
=====

A fresh clone of commit a3ffbb3, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record`` with 8 threads. The flow of that
commit is the flow of R10: the warp in the south-west corner, the
derived layer adjustments, a new global route after repair and the clock
trunk routed first, on the netlist with the ingest change of commit
81f5de2. The flow took 10 minutes and the sign-off command with the own
checks 49 minutes. The first attempt ran from a folder where the
sign-off command found no locked limits to compare (``N/A lock``), so it
was stopped at its start, the clone was moved beside them and
``make signoff`` was run again; it rebuilt nothing and ran the sign-off
command and the own checks. ``runs/signoff.csv`` is this run's record.

The sign-off command's summary reads::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  mutants      2 of 2 items passed, 626 s
   PASS  lvs          7 of 7 items passed, 966 s
   PASS  electrical   13 of 13 items passed, 1556 s
   PASS  slack        39 of 39 items passed, 1572 s
   PASS  gatesim      22 of 22 items passed, 2046 s
   PASS  drc          3 of 3 items passed, 2316 s
   PASS  routing      6 of 6 items passed, 2332 s
   PASS  clocks       16 of 16 items passed, 2725 s
   PASS  ir           2 of 2 items passed, 2726 s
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

The table below sets this run beside R06, the last whole sign-off before
it. Timing is the sign-off command's, with 5% OCV and the uncertainties
of the specification.

======================================  ==============  ==============
Figure                                  R06             R14
======================================  ==============  ==============
Verdict                                 FAIL (slew)     PASS
Setup slack, func, SS                   +34.0 ps        +26.9 ps
Hold slack, FF (both modes)             +7.6 ps         +4.1 ps
Setup slack, shift, SS                  +303.5 ps       +191.0 ps
Slew misses at SS                       28              0
clk_core skew (own check)               44.7 ps         50.9 ps
Mean clock arrival, clk_core, SS/FF     --              295.4 / 164.9 ps
Mean clock arrival, clk_pix, SS/FF      --              153.1 / 88.8 ps
Static IR drop, worst rail              1.18%           1.16% (VSS)
Workload power (TT)                     74.3 mW         73.8 mW
Synthesized cells                       66,481          66,705
Final standard cells                    77,385          79,559
Final utilization                       --              57.3%
SLVT share of cells                     13.8%           13.6%
Global-route overflow (derated)         2,740           6
Router DRC                              0               0
Clock trunk wires below M5              0               0
======================================  ==============  ==============

R06's overflow is at the old adjustments and R14's at the derived ones
(runs record R08). The die is 293.76 x 146.88 um (43,147 um2), the
outline of the specification's limits, and the starting utilization is
51.6%.

3 Worst paths
=============

3.1 Setup at SS, func
---------------------

The ten worst setup endpoints fall into three groups, listed below with
their slack.

==========================================================  ========  ===================
Group                                                       Paths     Slack
==========================================================  ========  ===================
Solver update: ``held`` registers through the update into   7         +26.9 to +38.9 ps
``held``
Output port: ``m_axis_tready`` to the output registers      2         +31.4, +34.5 ps
Sampler: ``top`` row register to ``sample_residual``        1         +39.0 ps
==========================================================  ========  ===================

The solver's ``held`` registers sit behind two clock gates (the solver's
and each element's) and also drive the warp 240 um to the west, so their
outputs carry slew buffers before the update logic::

   0.3161 ^ u_solver.elements[2].held[10]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
   0.3916 ^ u_solver.elements[2].held[10]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
   0.5297 ^ load_slew7988/Y (BUFx3_ASAP7_75t_L)
   0.6134 ^ load_slew18003/Y (BUFx5_ASAP7_75t_R)
   1.1703 v u_solver.elements[1].held[12]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)
   0.0269   slack (MET)

The worst path into the warp (``held`` to ``pixel_acc``) has +54.1 ps,
the accumulator lanes +49.0 ps, the Jacobian stage +47.0 ps and the
parallax unit +40.1 ps. The SRAM read into the bank selects, the
plan's known risk, is not among them: the worst endpoint in a bank
select has +142.0 ps. The scan enable has no setup path in the func mode.

3.2 Hold at FF, both modes
--------------------------

The ten worst hold endpoints are the same in both modes: scan-in pins
fed straight from the previous flop of the chain, +4.1 to +8.2 ps, in
the sampler (1), the accumulator lanes (7), the solver (1) and the
sequencer (1). They are met with the 8 ps of hold uncertainty in::

   0.1552 ^ u_sampler.sample_yp[15]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   0.1864 v u_sampler.corner_frac_x[2]$_DFF_P_/SI (SDFHx2_ASAP7_75t_SL)
   0.1713 ^ u_sampler.corner_frac_x[2]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
   0.0041   slack (MET)

Outside the chains, the worst hold endpoint is the SRAM write data
(``wdata`` to ``wd_in``), +10.4 ps in both modes. Shift-mode setup
has +191.0 ps at SS, from the input FIFO words to the ingest.

4 Rule report
=============

The rule report's trunk section on this layout reads::

   1 Clock trunk on M5 M6 M7
     Trunk nets: 124 (124 routed), leaf nets: 659
     Wires below the trunk layers outside pin access: 0

5 Not checked
=============

The mutants check passed at 90% (27 of 30) and 85% of the control
mutants; its survivors are listed in the record R02. The SRAM view is
typical only, so the SRAM paths, the SRAM power and the IR drop are
estimates. The hold figures leave 4.1 ps over the uncertainty, which is
the least margin of the block.
