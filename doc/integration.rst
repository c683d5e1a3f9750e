..
   -------------------------------------------------------------------
   integration.rst  Chip integration notes for rpu
   -------------------------------------------------------------------

==================================
Licancabur-RPU integration notes
==================================

1 Block
=======

``rpu`` is delivered as a flat hard block in ASAP7 with one supply pair
(``VDD``, ``VSS``). It owns M1 to M7 over its area except every fifth M6
and M7 track, which is left open for the SoC's own routing. M8 and M9
carry the block's supply straps, which are also its supply pins. The
block is signed off in release 1.7 (commit 15f0590, runs R74 and R75),
and the README gives its status. It comes in two grades of the same RTL,
outline and pins: ``rpu`` with ``clk_core`` at 943 ps and ``rpu-1150``
at 870 ps. The two share one LEF abstract, release 1.1's (``make
abstract-compare`` found each equal to it byte for byte on the layouts
of runs R72 to R77), and differ in their timing views, netlist, parasitics and SDC.
Both hold spare cells for metal-only changes (section 7).

``make views`` writes the hand-off views of the grade that ``GRADE``
selects, listed in the table below, into ``build/handoff/GRADE``.

=================  ===========================  ==============================================
View               File                         Content
=================  ===========================  ==============================================
Layout             ``rpu.gds``                  Block with the standard cells and SRAMs merged
Abstract           ``rpu.lef``                  Outline, pins and obstructions
Timing, slow       ``rpu_slow.lib``             SS, 0.63 V, 100 C, func mode
Timing, fast       ``rpu_fast.lib``             FF, 0.77 V, 0 C, func mode
Netlist            ``rpu.v``                    Gate-level netlist of the final layout
Parasitics         ``rpu.spef``                 Extracted parasitics of the final layout
Constraints        ``GRADE_func.sdc``           Functional mode of the grade, self-contained
Constraints        ``GRADE_shift.sdc``          Scan shift mode of the grade, self-contained
=================  ===========================  ==============================================

Each hand-off SDC holds the clocks with the grade's period, the
uncertainties, the derates, the port delays with their reference and
every exception with its reason, and reads no file or variable outside
itself. The port budgets count from the mean clock arrival of section
4.1, so each SDC names the register whose clock arrival lies nearest that
mean at all three corners as the delays' reference pin. Timed on the
final layout, the SDCs give the sign-off command's slack within 1 ps at
every mode and corner except the functional setup at TT, whose worst path
starts at ``m_axis_tready``: there the named register is clocked 1.2 to
3.7 ps away from the register that sign-off takes at that corner
(``make sdc-readback``, runs R32 and R33). The same holds at FF. The views are written from the
constraints without the port driving cells.

The abstract leaves the reserved tracks open. It is written from the
final DEF by ``flow/lib/abstract.tcl``, which obstructs M1 to M7 over the
whole block less a slot on every reserved M6 and M7 track and a notch
around each pin, and gives the M8 and M9 straps as the supply pins. The
read-back of the views is recorded in ``runs/views_readback.rst``, and
a trial chip that routes over the abstract on the reserved tracks and
joins its supply pins in ``runs/chip_trial.rst``.

The tables of sections 2 and 6 are generated from the final DEF by
``scripts/pin_table.py``, which fails when a port is missing, unplaced or
on the wrong edge, when a supply pin lies off M8 and M9, when the reserved
tracks break their pattern, or when a scan chain cannot be traced. They
were last generated from the DEF of run R32.

2 Pins
======

2.1 Signal pins
---------------

The input stream enters at the west edge and the output stream leaves at
the east edge, both centred on the die's mid-height. Clocks, resets and
scan pins are on the south edge. Every signal pin sits on the die
boundary, on M4 at the west and east edges and on M5 at the south edge,
and the stream pins are spaced 0.864 um apart. Each clock pin is moved after the first global placement to
the centre of its domain's registers, and each ``scan_in`` and
``scan_out`` pin to the ends of its chain, so these positions follow the
placement of each layout. From release 1.1 on these positions are part
of the interface: ``flow/rpu/pins.txt`` lists every signal pin of that
release's final layout, the grade ``rpu-1150`` places its pins from the
list, and ``make check-pins`` compares the final pins of either grade
with it.

.. include:: pin_table.rst
   :start-after: .. signal-pins
   :end-before: .. supply-pins

2.2 Supply pins
---------------

``VDD`` and ``VSS`` alternate in straps on M8 (west to east) and M9 (south
to north), and every strap is part of the pin. The SoC's grid connects to
these straps. The static IR drop of section 3 was analysed with each net
fed at its M9 straps.

.. include:: pin_table.rst
   :start-after: .. supply-pins
   :end-before: .. reserved-tracks

2.3 Reserved tracks
-------------------

M6 is routed horizontally and M7 vertically. Numbering the tracks of each
layer 1, 2, 3 and on from the die origin, every fifth track is reserved for
the SoC over the whole die. The origin and pitch come from the kit's track
definitions and are derived at build time (``scripts/derive_rules.tcl``),
so they follow the kit rather than a typed value. Each reserved track
carries a routing blockage of one wire width in the layout, and the power
grid's via stacks from M5 to M8 are placed between the reserved tracks.
The rule report found no block shape on a reserved track in the R32
layout (``doc/rule_report.txt``), nor in R33's.

.. include:: pin_table.rst
   :start-after: .. reserved-tracks
   :end-before: .. scan-chains

3 Power
=======

The static IR drop is limited to 2% of the supply on each rail, at the
power of the bench's workload run, with each SRAM counted at 3 mW because
its power view is an estimate. The block is flat and is the only level of
its hierarchy, so it holds the whole 2% on each rail, measured from its
own M9 straps. The SoC's drop up to those straps is outside this budget.

The table below gives the figures of the record runs of release 1.7
(R74 and R75).
Sign-off computes the power at the typical corner, and the percentage is
of its 0.7 V supply.

==============================  =================  =====  =================  =====
Figure                          rpu                Run    rpu-1150           Run
==============================  =================  =====  =================  =====
Workload power                  73.0 mW            R74    77.4 mW            R75
IR drop, VDD                    6.41 mV (0.92%)    R74    7.93 mV (1.13%)    R75
IR drop, VSS                    8.11 mV (1.16%)    R74    8.44 mV (1.21%)    R75
==============================  =================  =====  =================  =====

4 Clocks and resets
===================

4.1 Clocks
----------

The two clocks are asynchronous to each other and enter on the south edge.
The block was closed with the periods and uncertainties in the table
below, so the jitter and margin that the SoC's clocks bring must fit in
the uncertainty. Both clocks must run freely during and after a reset.

============  ==================  ============  ===========  ==========
Clock         func period         shift period  Setup unc.   Hold unc.
============  ==================  ============  ===========  ==========
``clk_core``  943 ps (a)          10 ns         28 ps        8 ps
``clk_pix``   2,500 ps or longer  10 ns         75 ps        8 ps
============  ==================  ============  ===========  ==========

(a) 870 ps in the grade ``rpu-1150``.

The clk_core skew inside the block is held to 80 ps. The clock trees are
the block's own, and the port budgets of section 5 are counted from the
mean clock arrival at the block's registers, which the table below gives
as the sign-off command measured it on the R32 layout of ``rpu`` and the
R33 layout of ``rpu-1150``.

========================  ==========  ==========  ==========
Clock                     SS          TT          FF
========================  ==========  ==========  ==========
``clk_core``, rpu         330.0 ps    236.7 ps    183.8 ps
``clk_pix``, rpu          157.9 ps    116.3 ps    91.8 ps
``clk_core``, rpu-1150    296.0 ps    213.9 ps    167.1 ps
``clk_pix``, rpu-1150     154.8 ps    113.6 ps    89.6 ps
========================  ==========  ==========  ==========

4.2 Resets
----------

``rst_core_n`` and ``rst_pix_n`` are active low and asynchronous. Each is
asserted at once inside the block and released through a two-stage
synchronizer of its own clock, and a second synchronizer of the other
clock empties the other side of the input FIFO. The SoC therefore needs
no reset synchronizer of its own. Behind its clk_core reset synchronizer
the pixel reset passes a two-flop synchronizer of clk_core, and the core
logic takes it only from there. ``rst_core_n`` must be held low for at least
4 clk_core cycles and 3 clk_pix cycles, and ``rst_pix_n`` for at least
4 clk_pix cycles, with those clocks running. Both clocks must run while
either reset is released.

A reset port reaches its synchronizers and the two handshake flops
within a bound of one clk_core period of the grade (943 ps, or 870 ps in
``rpu-1150``) and has no hold check.

The table below sums up what a reset of one domain alone does. The
interface specification, section 4, gives the full rules, with the cycle
counts and the outcome of both resets together.

==============  ================================================================
Reset           Outcome
==============  ================================================================
``rst_pix_n``   ``s_axis_tready`` falls at once and the input FIFO is emptied.
                A frame of which a beat has been read or waits in the input
                FIFO, and whose last pixel beat the core has not yet read, is
                dropped and reported in the next leading packet, unless its
                drop was already reported. A beat with ``s_axis_tuser`` high
                counts as a frame's, also inside a stray pixel packet. Frames
                that the core has read are processed and sent unchanged.
``rst_core_n``  ``s_axis_tready`` and ``m_axis_tvalid`` fall at once. All
                processing, the frame roles and the status are cleared, and
                the input FIFO is emptied. After the release the output stays
                idle until the next leading packet, and the next complete
                frame has no template.
==============  ================================================================

5 Port timing
=============

The budgets that the block was closed to are listed below. Input and
output delays count from the mean clock arrival of section 4.1, so the
neighbour's clock must reach the neighbour's registers at that time for
the budgets to hold. Every input is driven by a BUFx2_ASAP7_75t_L in
analysis.

==========================  ========  ===========  =========  ====================================
Ports                       Clock     Budget       Load       Neighbour
==========================  ========  ===========  =========  ====================================
``s_axis_*`` inputs         clk_pix   1,000 ps     input      Pyramid stage, adjacent, west
``s_axis_tready``           clk_pix   1,000 ps     4 fF       Pyramid stage, adjacent, west
``m_axis_tready``           clk_core  470 ps       input      Obstacle detector, distant, east
``m_axis_*`` outputs        clk_core  470 ps       10 fF      Obstacle detector, distant, east
``scan_*``, func mode       (a)       200 ps       4 fF       Idle in functional operation
``scan_*``, shift mode      (a)       2,000 ps     4 fF       Test controller
==========================  ========  ===========  =========  ====================================

(a) clk_pix for chain 0 and clk_core for chains 1 to 7. In the shift mode
the stream ports have a budget of 2,000 ps as well, and ``scan_en`` has
its 2,000 ps on both clocks.

Each budget is the largest delay outside the block, and the least is 0.
Every port has a buffer at its pin. No path runs from an input to an
output inside the block, and the interface specification, section 1,
gives the logic between each port and its register.

The Liberty views model the block at its pins. Their arcs are referred
to the clock pins, so they include the insertion delay of the block's
clock trees. They are written in the func mode with the content below:

* setup and hold arcs of every ``s_axis_*`` input to clk_pix, of
  ``m_axis_tready`` to clk_core, and of each ``scan_in`` pin to its
  chain's clock
* clock-to-output arcs of ``s_axis_tready`` from clk_pix, of every
  ``m_axis_*`` output from clk_core, and of each ``scan_out`` pin from
  its chain's clock
* setup arcs of both reset ports to both clocks, from their one-period
  bound
* the minimum period and pulse width of each clock, the capacitance and
  maximum transition of every pin, and the maximum capacitance of every
  output

The arcs are referred to the block's clock pins and include the
insertion delay of its trees (section 4.1). A top that drives the inputs
with no delay of its own therefore sees the input hold arcs miss by about
that delay, and its clock tree must reach the block's clock pins that
much earlier than its own registers at the block's boundary.

``scan_en`` and ``scan_mode`` have no arcs, because the func mode holds
them at 0, and the shift mode is in no view.

Each view is written in a timing session that holds its own corner
alone, from the constraints without their driving cells. With both
corners loaded, the fast view would carry the slow corner's clock to
output and hide hold misses at the top, and a driving cell would add its
delay to every arc. At the smallest slew and load, the clock to output
of ``m_axis_tvalid`` is 484 ps in the slow view and 262 ps in the fast
view of run R32.

6 Test
======

Full scan uses eight chains, ``scan_in[i]`` to ``scan_out[i]``, each on
one clock. Chain 0 holds the clk_pix flops and chains 1 to 7 the clk_core
flops in strips from west to east, so no chain needs a lockup latch. The
ten flops outside the chains are the two stages of the four reset
synchronizers and the ``s_axis_tready`` and ``m_axis_tvalid`` flops,
which the reset ports clear at once.

The scan flop of the library has only an inverting output (QN), so every
scan flop inverts the bit that it shifts on, and repair buffering has
also put inverters on some scan paths. The polarity of each flop against
``scan_in`` therefore follows from the netlist. Over the whole
chain the bit arrives true at ``scan_out`` on every chain but chain 1,
where it arrives inverted, in the R32 layout of ``rpu``.

.. include:: pin_table.rst
   :start-after: .. scan-chains
   :end-before: .. end-of-tables

The test controller uses the chains as follows:

1. ``scan_mode`` is held high for the whole test. It bypasses the reset
   synchronizers, so the reset ports reach the flops directly, and both
   resets are held high while the chains shift and capture.
2. With ``scan_en`` high the chains shift on both clocks at 100 MHz,
   rising together as the shift mode times them. The clock gates are held
   open through their test enables while ``scan_en`` is high.
3. With ``scan_en`` low the flops capture, and each clock gate follows its
   functional enable.

In functional operation ``scan_mode`` and ``scan_en`` must be held low.
The scan shift simulation (``make check-scan``) flushed 64 bits through
every chain of the R32 and R33 layouts (13,965 scan flops, the 72 spare
flops included) and passed.

7 Spare cells and metal-only ECOs
=================================

7.1 Spare cells
---------------

Both designs hold 709 spare cells in 40 islands in their base layers
(specification, section 11): 32 islands on a grid about 29 um apart over
the standard-cell area and two small islands in each SRAM channel, so that
every standard cell lies within 40 um of one. ``doc/spares_rpu.rst`` and
``doc/spares_rpu-1150.rst`` list every spare with its kind, drive,
threshold, clock, island and place, generated from each design's final
layout by ``make spare-table``. The two tables are the same, spare for
spare and place for place, because the islands are placed from the
floorplan before the logic. Every spare input is tied low in its
island and no spare output drives a net, apart from the spare scan flops,
whose clock, SE, SI and QN are in their domain's tree and scan chain.

7.2 What a metal-only change may touch
--------------------------------------

A metal-only change may change the wiring and vias on every metal and
via layer. Every cell keeps its place, filler included, and no cell is
added, removed or resized, so the base layers stay those of the base
design. The following still bind after the change:

- no block wire on the reserved M6 and M7 tracks (every fifth track from
  the die origin);
- clock nets from the root to the inputs of the last buffer level on M5
  to M7 outside pin access, which includes a clock that a fix brings to a
  spare clock gate;
- the pins, the M8 and M9 supply straps and the outline, so that the LEF
  abstract stays byte-equal to release 1.1's (``make abstract-compare``);
- every target of the specification at the design's own clk_core period.

7.3 How a spare is reached
--------------------------

A fix takes the nearest spare of the kind it needs from the spare table.
In the final database the logic spares, the spare clock gates and the tie
cells and their nets are marked do-not-touch, which must be cleared on
the cells and nets that the fix changes. Each input that the fix uses is
moved from its tie net to the functional net, and the spare's output is
connected to the loads that the fix moves onto it. A spare flop keeps its
clock, SE and SI, and its QN stays in the chain. The function takes QN
beside the chain, inverted by a spare inverter where the fix needs the
true value, and D moves from the tie to the new logic. A spare clock gate
gets its CLK from an ungated leaf net of its domain, routed on M5 to M7,
ENA from the new logic, SE from ``scan_en``, and GCLK drives the flops
that move behind it. Each net whose pins changed loses its wiring and is
routed again incrementally. Nothing is legalized, since no cell moves.

7.4 How the change is checked
-----------------------------

The changed RTL is synthesized, and the changed final netlist is proved
equal to that synthesis and compared with the changed RTL by the sign-off
command's equivalence and RTL checks. The change gets a sign-off
configuration of its own with the same limits, its own targets and a
``[frozen]`` table whose start is the final DEF of the changed design's
own base, keeping the base layers, the pins, the outline and every layer
that the change leaves untouched, with no cell added, removed, resized or
moved. The ECO script lists the spare pins that it put on functional
nets, and the spare check (``make check-spares``) holds those pins to
their listed nets and every other spare to the rules of section 7.1. The
spare table is written again with the used spares marked.

7.5 Change eco1
---------------

``rpu-eco1`` and ``rpu-1150-eco1`` are ``rpu`` and ``rpu-1150`` with the
first change. Beat 0 of the leading packet carries ``output_stall`` in
bit 5 (interface specification, section 3.1), set by a stall on any
output beat and sent with the next leading packet. The base designs send
0 in that bit. A detector that holds ``m_axis_tready`` high sees the same
stream from all four designs.

Each changed design is laid out afresh from the patched sources, with
its base's constraints and flow (specification, section 12), so the
method of sections 7.2 to 7.4 does not apply to it. The ``output_stall``
register is a scan flop that the flow places and stitches like every
other scan flop. The change uses no spare cell, and every spare island is
complete. ``doc/spares_rpu-eco1.rst`` and ``doc/spares_rpu-1150-eco1.rst``
list the spares of each design, all of them unused.

``m_axis_tready`` also reaches the ``output_stall`` register in each
changed design (interface specification, section 1), and the port keeps
its 470 ps budget.

8 B0 stepping (release 1.5)
===========================

``rpu-b0`` is a new full-mask base of the 943 ps design with the
function of ``rpu-eco1``. It drops into the same slot: the outline, the
pins and their positions, the reserved M6 and M7 tracks, the M8 and M9
supply pins and the LEF abstract are release 1.1's, the abstract byte for
byte (``make abstract-compare``). The port timing of section 5, the
resets, the test procedure of section 6 and the spare rules of section 7
apply unchanged, and ``doc/spares_rpu-b0.rst`` lists its spares. Every
output is that of ``rpu-eco1`` in every cycle, with ``output_stall`` in
bit 5 of the leading packet.

B0 differs from A1 inside the block alone: 106 more clock gates, which
stop each SRAM's clock in the cycles in which it is not accessed and each
datapath register stage between pixels (specification, section 13). For
the chip this changes the power and nothing at the pins. In the shift
mode every gate is open through its test enable, as in A1. The table
below gives the workload power of both designs at TT and the static IR
drop at that power.

==============================  ==============  ==============
Figure                          ``rpu-eco1``    ``rpu-b0``
==============================  ==============  ==============
Workload power, TT              73.8 mW (R76)   45.2 mW (R72)
SRAM estimate in that figure    24.0 mW         24.0 mW
IR drop, VDD                    8.75 mV, 1.25%  4.28 mV, 0.61%
IR drop, VSS                    8.12 mV, 1.16%  5.61 mV, 0.80%
==============================  ==============  ==============

The SRAM estimate is the specification's fixed 3 mW a macro, which the
sign-off command adds to the Liberty power whatever the macro's clock
does. The power in the shift mode and at idle is estimated in section 10.

9 Fast grade of B0 (release 1.6)
================================

``rpu-b0-1150`` is ``rpu-b0`` with ``clk_core`` at 870 ps, in the same
relation to ``rpu-b0`` as ``rpu-1150`` to ``rpu`` (specification, section
14). It drops into the same slot as every other design: release 1.1's
outline, pins and pin positions, the reserved M6 and M7 tracks, the M8
and M9 supply pins and a LEF abstract byte-equal to release 1.1's
(``make abstract-compare``). The port budgets of section 5 are those of
``rpu-1150``, the resets, test procedure and spare rules apply unchanged,
and ``doc/spares_rpu-b0-1150.rst`` lists its spares. Its function is
``rpu-eco1``'s in every cycle. Its workload power at TT is 47.14 mW
against the goal of at most 50.0 mW (R73), 30.55 mW below
``rpu-1150-eco1``'s 77.69 mW (R77).

10 Power by mode
================

The table below gives the power of the four designs with ``rpu-eco1``'s
function in three modes at TT. The workload figure is the sign-off
command's power check on the bench's workload at the grade's period. The
idle and shift figures are estimates from the project's own power script
(``make power-modes``) on the same final layout. Idle is both clocks
running with the resets released and no frame, with activity taken over
20 us of simulation after reset. Shift is the scan shift mode with both
clocks at 100 MHz and ``scan_en`` high, with activity taken over 2,000
shift cycles of random chain data once every chain has been refilled.
Every figure includes the specification's fixed 3 mW per SRAM (24.0 mW),
which the shift and idle estimates add in the same way as sign-off, and
which dominates both; the second figure of each estimate leaves it out.

==================  ========  ======  ===================  =================  =====================
Design              clk_core  Layout  Workload (sign-off)  Idle (estimate)    Scan shift (estimate)
==================  ========  ======  ===================  =================  =====================
``rpu-eco1``        943 ps    R76     73.82 mW             58.79 mW (34.79)   35.27 mW (11.27)
``rpu-1150-eco1``   870 ps    R77     77.69 mW             61.76 mW (37.76)   35.29 mW (11.29)
``rpu-b0``          943 ps    R72     45.19 mW             27.82 mW (3.82)    35.46 mW (11.46)
``rpu-b0-1150``     870 ps    R73     47.14 mW             28.10 mW (4.10)    35.60 mW (11.60)
==================  ========  ======  ===================  =================  =====================

Each row's figures come from the final layout of the run named; the
workload figure is that run's sign-off power. The idle and shift figures
are from ``make power-modes`` at 2 threads on the same DEFs (SHA-256
prefixes b1fbdecf, 14b29ed3, 6fddf51c and a85752f4), with the scripts of
commit a581c62 (runs/r72_power_modes.txt). In A1 the SRAMs are clocked
in every cycle, so at idle their Liberty power (23.85 mW in
``rpu-eco1``, 25.77 mW in ``rpu-1150-eco1``) stays near the workload's,
while B0 stops their clocks (1.03 mW). In the shift mode every clock gate
is open through its test enable, so both steppings draw about the same
power there, set by the scan data and not by the grade, since both
clocks run at 100 MHz.

The estimates leave out glitch power, since the activity comes from a
simulation without cell delays, and the shift estimate has no capture
cycles. Idle between frames, with the clocks running in the gaps of a
frame sequence, was not measured apart from the idle run.
