..
   -------------------------------------------------------------------
   r36_eco1.rst  Runs R36 to R39, the metal-only change eco1
   -------------------------------------------------------------------

=============================================
R36 to R39: output_stall as a metal-only ECO
=============================================

1 Change
========

Release 1.4 adds ``output_stall`` (interface specification, section 3.1)
to both designs in metal and via layers alone, on release 1.3's base
layers (specification, section 12). ``rtl/``, ``tb/``, ``tests/``,
``model/``, the constraints, the flow and the configurations of ``rpu``
and ``rpu-1150`` did not change, and both bases were rebuilt bit for bit
before the change (DEF SHA-256 7ba1c8e9... and 1c2c3f37..., as R34 and
R35). ``make eco GRADE=rpu-eco1`` (or ``rpu-1150-eco1``) checks that hash
and then runs ``flow/rpu/eco1.tcl`` on the base's final database with the
design's connection list. The patched RTL synthesizes to 66,425 standard
cells (``rpu-eco1``, netlist fd2f4ba2...) and 67,287
(``rpu-1150-eco1``, f9445ac7...), against 66,705 and 67,477 for release
1.3's RTL. These netlists are the reference of the equivalence check.

The register and its terms were mapped onto spares by hand from release
1.3's final netlists. The base nets to tap were found by evaluating the
netlist's cones on random register states against the RTL's terms
(``lead_push && lead_beat == 0``, ``m_axis_tvalid && !m_axis_tready``,
the core reset, the FIFO's bit-5 data), and each mapping was evaluated
the same way against the RTL's next state and FIFO data before it was
routed. The sign-off command's equivalence and RTL checks then proved
the routed netlists.

2 First ECO layouts (R36, R37)
==============================

The first connection list tapped the nets nearest the spares. Routed on
``rpu-1150``, it redrew three nets on M5 to M7 (the core reset's buffer
net ``net4742``, ``m_axis_tvalid``'s flop output and a hold-buffered
``m_axis_tready`` net), because each tapped net loses its whole wire and
the router's new tree climbed to M7. Limiting the detailed router to M4
(``detailed_route -top_routing_layer M4``) was tried once and rerouted
17,360 nets with 331,485 violations in its first pass, so it was
dropped. The fix kept both: every tapped net is now one whose base wire
lies on M1 to M4, and the global route of the changed nets alone is
limited to M2 to M4 before the incremental end. Where no reset net near
the egress qualified (every one has wires above M4), ``rpu`` rebuilds the
released reset from the two enable terms of the sequence counter with an
OR2 spare, and ``rpu-1150`` takes the reset from an M1-to-M4 branch
40 um away.

On the first layouts of this kind, before anything else, the sign-off
command ran ``--only frozen,structure,equiv,rtl`` (review finding S5 and
the plan's order). R36 is ``rpu-eco1``, on the connection list that the
release keeps. R37 is ``rpu-1150-eco1`` on its first M1-to-M4 list,
whose stall term came from the hold-buffered net ``net13173``::

   R36 rpu-eco1
   PASS  structure    6 of 6 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 155 s
           note: compared only with scan_en = 0
   ERROR frozen       0 of 1 items passed, 164 s
           error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
   PASS  rtl          7 of 7 items passed, 798 s
           note: not a full proof: 1263 of 42933 compare points rest on 20000 random cycles

   R37 rpu-1150-eco1
   PASS  structure    6 of 6 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 158 s
   ERROR frozen       0 of 1 items passed, 166 s
   PASS  rtl          7 of 7 items passed, 803 s
           note: not a full proof: 1270 of 42932 compare points rest on 20000 random cycles

The equivalence check matched the spare flop with the RTL's
``output_stall`` register with no setting, and the structure check found
nothing to list. The ``frozen`` error is the configuration's: its start
was the base's ``.odb``, which the router writes in a newer database
revision than the sign-off command's reader takes. The start became the
base's final DEF, which the command's help allows, and ``--only
frozen,goals`` on R37's layout then gave::

   PASS  frozen       13 of 13 items passed, 250 s
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass outline: 0 changes
           pass layer/V4: 0 changes
           ...
           pass layer/M9: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=13

No item of the command was at fault, so no ``tool:`` row was written.

3 The m_axis_tready tap of rpu-1150
===================================

The change adds a pin to an ``m_axis_tready`` net, whose east margin in
``rpu-1150`` is the tightest port path. Each candidate tap was judged on
the ECO layout with the flow's own extraction and the base's SDC at SS,
before any sign-off run. The table below gives the worst path from
``m_axis_tready`` and the slack through the tapped branch in the base.

==========================================  ==============  ==============
Stall term taken from                       Branch slack    Worst tready
==========================================  ==============  ==============
Base, no tap                                --              +34.5 ps
``net13173``, NOR2 and two hold buffers     +34.5 ps        +27.6 ps
``_042145_``, second NOR2 branch            +40.3 ps        +31.4 ps
``net3349``, load term, OAI22 twice on it   +50.8 ps        +29.9 ps
``net12426`` with ``net3108``, own NOR2     +47.1 ps        +31.6 ps
==========================================  ==============  ==============

``net13173`` lies on the port's worst path itself (to ``read_ptr[2]``),
and the OAI22 load put two pins and a wire on an INVx1 branch, which
took 21 ps from it. The list kept taps the hold-buffered ``net12426``
branch, which has the most slack, and forms the stall with a NOR2 spare.
Its worst path is again ``read_ptr[2]``, 2.9 ps slower than the base's
through coupling to the rerouted wires. In ``rpu`` the tap on
``net16900`` moved the worst tready path by 0.2 ps in the same timing.

4 Records (R38, R39)
====================

``make signoff SIGNOFF_FLAGS=--record`` ran for ``rpu-eco1`` (R38) and
then ``rpu-1150-eco1`` (R39) in the working tree at commit f10dfc2, whose
layouts a clean clone rebuilt bit for bit (DEF SHA-256 369d7db5... and
72d485a5...). Both ended::

   SIGNOFF PASS rpu-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rpu-1150-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

with ``frozen`` 13 of 13 and the goals 7 of 7 (cells added, removed,
resized and moved 0), ``faults`` 6 of 6, and every own check passed: the
rule report (0 trunk, 0 reserved-track and 0 padding violations), the
scan shift through all eight chains (13,965 scan flops), the four-state
reset check, the targets check (9 of 9), the pin comparison and the
spare check with the change's list (17 pins of 5 used spares on their
listed nets). The table below sets the figures beside the bases' R32 and
R33, whose layouts are the bases of the change.

======================================  =========  ==========  =========  ==========
Figure                                  R32 rpu    R38 eco1    R33 grade  R39 eco1
======================================  =========  ==========  =========  ==========
Setup slack, SS, func                   +13.8 ps   +13.8 ps    +22.3 ps   +22.3 ps
Setup slack, SS, shift                  +181.5 ps  +181.5 ps   +110.6 ps  +110.6 ps
Hold slack, FF (both modes)             +7.9 ps    +7.9 ps     +6.9 ps    +6.9 ps
Port skew, clk_core, SS, func           9.6 ps     12.6 ps     24.2 ps    24.2 ps
clk_core skew (own check)               44.6 ps    44.6 ps     51.7 ps    51.7 ps
Final standard cells                    79,944     79,944      79,574     79,574
SLVT share                              11.9%      11.9%       13.1%      13.1%
Workload power, TT                      73.5 mW    73.5 mW     76.9 mW    76.9 mW
IR drop, worst rail                     1.16%      1.16%       1.21%      1.21%
Router DRC                              0          0           0          0
Nets rerouted                           --         16          --         17
Cells added, removed, resized, moved    --         0           --         0
======================================  =========  ==========  =========  ==========

The spare flop of ``rpu-eco1`` is now a port register of
``m_axis_tready`` and sets the port skew at SS: its clock arrives at
342.6 ps against the port registers' mean of 330.0 ps, 12.6 ps inside
the 47.2 ps window. In ``rpu-1150-eco1`` an output register keeps the
worst place. The sign-off command's RTL simulation of the patched bench
took 24.1 s and 24.5 s over the twelve runs. The coverage stays at 100% of lines and 99.1% of branches, and the
command's own mutants reach 90% and 85% in control logic.

5 Pictures
==========

``runs/rpu-eco1_change.png`` and ``runs/rpu-1150-eco1_change.png`` show
the rerouted nets alone over the cells, from x = 232 to 275 um and
y = 66 to 112 um, east of the fourth SRAM channel (``make eco-picture``).
In ``rpu-eco1`` every used spare stands in island g82 at y = 73.4 um, and
the long vertical wires reach the sequence counter's enable terms at
y = 89 to 99 um. In ``rpu-1150-eco1`` the register and its next-state
gates stand in g83 at y = 101.8 um and the FIFO's AO21 in g82.

6 Flow from the patched RTL
===========================

The full flow from the patched RTL was run once through placement in a
folder of its own (``make place GRADE=rpu-eco1
BUILD=build/rpu-eco1-flow``), as the route for the next base. It
synthesized 66,425 standard cells (66,705 for release 1.3's RTL: the
synthesis of the changed egress maps 280 fewer cells) and placed with a
worst setup slack of -37.3 ps (TNS -118.9 ps) after the placement
repair, against -110.0 ps (TNS -12,934 ps) for the base at the same
stage, where the repair stopped early. The flow was not taken further,
so no routed result of a new base exists.

7 Not run, and weak points
==========================

* The mapping of the change onto spares is a hand-written list for each
  design, written against release 1.3's net names, which synthesis and
  repair chose. The ECO script stops if a tapped net lost its driver, but
  a new base needs a new list.
* The patched bench checks bit 5 within bounds on the cycle in which
  beat 0 enters the output FIFO, because the ports do not show that
  cycle. The same-cycle case was hit on the RTL (checked once in a
  simulation that looked inside the design, which is not part of the
  bench) and is counted by the bench only as a stall in its ambiguous
  window.
* The six faults of the register cover the set, the clear, the
  same-cycle rule, the bit position and a clear by a dropped frame. No
  fault clears the bit on a pixel reset, because the egress has no pixel
  reset input to take it from.
* The timing of the tap variants in section 3 is the flow's, not the
  sign-off command's. Only the kept lists were signed off.
