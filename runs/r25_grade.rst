..
   -------------------------------------------------------------------
   r25_grade.rst  First runs of the 870 ps grade rpu-1150
   -------------------------------------------------------------------

=============================================
R25 and R26 First runs of the grade rpu-1150
=============================================

1 Runs
======

The grade ``rpu-1150`` is the released RTL with ``clk_core`` at 870 ps,
in release 1.1's die and on its pins (specification, section 10). Both
runs below used the flow of release 1.1 with three additions: the
constraints at the grade's period, with the crossing and reset bounds at
870 ps, the die given as 293.76 x 146.88 um, and every signal pin placed
from ``flow/rpu/pins.txt``. Nothing else in the flow was changed for the
grade. Both ran with 8 threads in ``build/rpu-1150``.

The synthesis at 870 ps gave 67,485 cells and 21,016.8 um2 with the
macros, against 66,713 cells and 20,895.4 um2 for the released netlist at
943 ps. The growth of 121.4 um2 lies inside the 500 um2 that the slot
allows, and the fixed core starts at 51.9% (targets check) against the
52% target.

R25 (commit dd7fda3 less the scan-pin change) placed, routed and repaired
the grade and ran the sign-off command's slack, clock, electrical and
constraint checks. All timing passed: setup +21.4 ps at SS, hold +6.4 ps
at FF. The pin comparison then failed on 13 of 126 pins: the scan stitch
still moved every ``scan_in`` and ``scan_out`` pin under the ends of its
new chain, as it does in the released design, and the LEF abstract
differed from release 1.1's in those 13 pins. The stitch now leaves listed
pins where they are (commit dd7fda3). The chains start and end within a
few microns of release 1.1's chain ends, so the scan wires stay short.

R26 (commit e90a8b2) is the same flow with the scan pins kept, taken
through ``make signoff GRADE=rpu-1150``: the whole flow, the sign-off
command and the own checks. The flow took 6.6 minutes to the ECO stage
and the sign-off command 45 minutes. Every check passed but ``record``,
which found no row for ``rpu-1150`` in ``runs/signoff.csv`` because the
grade had never been recorded. The release run records it (R28)::

   PASS  slack        39 of 39 items passed, 1500 s
   PASS  clocks       16 of 16 items passed, 2492 s
   PASS  ir           2 of 2 items passed, 2336 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rpu-1150: run once with --record, and commit it
   SIGNOFF FAIL rpu-1150 (not signed off): 28 passed; failed: record

The own checks that follow all passed::

   rule_report: 0 trunk, 0 reserved-track and 0 padding violations
   scan_shift_check: PASS (8 chains, 13893 scan flops)
   reset_check netlist power_up: PASS
   reset_check netlist core_gated: PASS
   targets_check: PASS (8 of 8 targets met)
   pin_list: PASS: 126 pins of build/rpu-1150/7_eco/rpu.def equal flow/rpu/pins.txt

The pin comparison was seen to fail once on a broken input:
``make check-scripts-negative``, run on the released design's layout in
the development tree before R26, moved ``m_axis_tready`` to the die's
corner in a copy of the final DEF, and the comparison failed on it as on
every other broken input of that target::

   negative: pin_moved
       pin_list: port m_axis_tready moved: 293.676 0.000 293.760 0.024, listed 293.676 102.384 293.760 102.408
   negative: every check failed on its bad input

``make abstract-compare`` found the grade's LEF abstract equal to the
released design's, byte for byte, and ``make sdc-readback`` timed the
grade's hand-off SDCs within 1 ps of sign-off at every mode and corner
but one, explained in section 4.

2 Figures
=========

The table below sets R26 beside R23, the closing run of release 1.1 at
943 ps. Timing is the sign-off command's, with 5% OCV and the
uncertainties of the specification.

======================================  ================  ================
Figure                                  R23 (943 ps)      R26 (870 ps)
======================================  ================  ================
Setup slack, func, SS                   +28.8 ps          +10.2 ps
Hold slack, FF (both modes)             +6.1 ps           +7.3 ps
Hold slack, SS (both modes)             +14.6 ps          +21.0 ps
Setup slack, shift, SS                  +197.1 ps         +179.1 ps
clk_core skew (own check)               46.1 ps           42.4 ps
Port register skew, clk_core, SS        14.9 ps           16.2 ps
Cells after synthesis                   66,705            67,477
Cells after layout                      78,124            78,119
SLVT share                              14.7%             13.0%
Starting utilization                    51.6%             51.9%
Final utilization                       57.3%             57.2%
Wire length                             910,731 um        870,124 um
Global-route overflow after repair      1 track           4 tracks
Router DRC                              0                 0
Workload power, TT                      73.5 mW           77.0 mW
IR drop, VSS / VDD                      1.16% / 0.92%     1.21% / 0.97%
Frame latency                           535,916 cycles    535,916 cycles
======================================  ================  ================

The four gcell edges over their derated capacity after repair are shown
in ``r25_congestion.png``: two on the horizontal layers at the east edge
of the output region (x 280.4 um, y 95 um) and two on the vertical layers
at the top edge of the ingest region (x 30.8 um, y 87.5 um), where
release 1.1 has its one. Each is one track over, with free real tracks,
and detailed routing finished with no violation.

.. image:: r25_layout.png
   :width: 600

3 Worst paths
=============

The paths below come from the grade's functional and shift hand-off SDCs
timed on sign-off's netlist and parasitics of R26 (``make sdc-readback``),
whose worst slacks equal sign-off's.

The 20 worst setup endpoints at SS in the functional mode fall into the
groups in the table below.

=====================================================  =====  ==================
Group                                                  Paths  Slack
=====================================================  =====  ==================
Jacobian: ``second_xr`` and ``second_yr`` into the     8      +10.2 to +29.5 ps
affine products (``affine_low``)
Sampler to Jacobian: sample coordinates into the       7      +22.3 to +29.8 ps
gradient products (``gxp_low``, ``gyp_low``)
Reciprocal stage 8 quotient to the warp's coordinate   2      +28.3, +29.7 ps
products (``yp_high``, ``yr_low``)
Accumulator lane 4 product (``right`` to               3      +28.6 to +29.9 ps
``part_low``)
=====================================================  =====  ==================

The worst path starts at a Jacobian operand register whose complement
fans out through an inverter of drive 1 into ten partial-product gates,
with a slew of 110 ps::

     5   14.8   83.5   89.3  410.7 v u_jacobian.second_xr[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
    23   21.1   64.6   40.2  484.9 ^ _073001_/Y (AND2x4_ASAP7_75t_SL)
    10   13.0  110.3   62.7  547.6 v _073002_/Y (INVx1_ASAP7_75t_SL)
     1    8.5   90.3  112.3  659.9 v _073005_/Y (OA332x1_ASAP7_75t_L)
                18.9    0.1 1111.5 ^ u_jacobian.affine_low[0][21]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                              10.2   slack (MET)

The 20 worst setup endpoints in the shift mode all run from the input
FIFO's words into the ingest and the FIFO read pointer, with +179.1 to
+203.6 ps, as in the released design.

The 10 worst hold endpoints at FF are the same in both modes, +7.3 to
+9.2 ps. All ten are scan paths into the ``SI`` pin of the next flop of
a chain (the accumulator lanes' ``phase_pipe`` and ``product``
registers, the reciprocal's stages, the sequencer, the solver and the
Jacobian stage), where the flow repairs to zero slack with the 8 ps
uncertainty in. The worst is
``u_sequencer.roi_height[1]`` to ``u_sequencer.origin_dx[5]/SI``, from
a QN of 22.6 ps straight into the scan input.

The path groups that the plan expected at 870 ps were timed on their own
by ``make path-groups``, with the results in the table below. The R23
column is the same query on release 1.1's layout.

=====================================================  ===========  ===========
Group                                                  R23, 943 ps  R26, 870 ps
=====================================================  ===========  ===========
Solver ``held`` registers to the warp's accumulators   +28.8 ps     +55.3 ps
Reciprocal, stage 5 to the stage 6 remainder           +37.5 ps     +39.3 ps
Solver update, ``held`` to ``held``                    +53.4 ps     +118.8 ps
``m_axis_tready`` to the output registers              +57.5 ps     +39.5 ps
Output registers to the east outputs                   +152.0 ps    +134.4 ps
=====================================================  ===========  ===========

None of them limits the grade. The synthesis at 870 ps restructured the
solver's update and its path into the warp, and the repair at 870 ps
sized them, where at 943 ps both stopped as soon as they met. The
``m_axis_tready`` cone, which the plan expected to miss by about 18 ps
(review finding G1), came out with the port's buffer driving the load
gate directly and no buffer tree. The path from the port to the output
register's D pin takes 260.1 ps, against 300.6 ps in R23::

   R23:  818.3 ^ input external delay
         848.9 ^ m_axis_tready (in)
         875.1 ^ input7383/Y (BUFx3_ASAP7_75t_SL)
         919.2 v rebuffer7319/Y (BUFx3_ASAP7_75t_SL)
         986.8 v rebuffer3851/Y (BUFx6f_ASAP7_75t_SL)       fanout 31
        1118.9 ^ u_egress.m_axis_tlast$_SDFFE_PP0P_/D

   R26:  788.9 ^ input external delay
         824.4 ^ m_axis_tready (in)
         853.4 ^ rebuffer1/Y (BUFx6f_ASAP7_75t_SL)
         875.2 v _098105_/Y (NOR2x1_ASAP7_75t_SL)
         916.7 v _107034_/Y (OR3x1_ASAP7_75t_SL)            fanout 5
        1049.0 ^ u_egress.m_axis_tlast$_SDFFE_PP0P_/D
                                           39.5   slack (MET)

The reserve that the plan held for this path, clocking the output
registers up to 25 ps late, was not needed and was not used. No useful
skew was used anywhere, so the scan-in hold margin of review finding G4
was not spent: the least hold slack at FF rose from +6.1 to +7.3 ps.

4 Constraints and hand-off SDC
==============================

The constraints as sign-off read them (``effective.sdc`` of R26) bound
the FIFO pointers, the FIFO words and both reset ports to 0.870 ns, and
sign-off reports ``max_delays_ns=0.87`` (review finding G2).

The hand-off SDCs of the grade were read back without the sign-off
command's files and compared with its figures::

   Mode   Corner Check   Sign-off ps  Hand-off ps  Difference  Note
   func   SS     setup         10.25        10.25        0.00
   func   TT     setup        134.04       132.78       -1.26  reference register +1.30 ps, m_axis_tready to u_egress.m_axis_tlast$_SDFFE_PP0P_
   func   FF     hold           7.28         7.28        0.00
   shift  SS     setup        179.13       179.13       -0.00
   sdc_compare: PASS: 12 slacks within 1 ps of sign-off's, 1 of them after the reference register

The one difference over 1 ps is the functional setup at TT, whose worst
path is a port path. Sign-off takes, at each corner, the register nearest
that corner's mean clock arrival as the port budgets' reference, and the
hand-off SDC names one register for all three corners, chosen by the
same rule over the three together. At TT the two registers are 1.30 ps
apart, which moves the slack by the same amount.

5 Not run
=========

The view read-back, the workload power by group and the chip-level
trial were not run on R26. They run on the release layout (R28), which
the flow rebuilds bit for bit from the same commit.
