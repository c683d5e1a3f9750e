..
   -------------------------------------------------------------------
   r03_first_signoff.rst  First layout to GDS and its sign-off
   -------------------------------------------------------------------

=====================================
R03 First layout and first sign-off
=====================================

1 Run
=====

The netlist of the RTL at commit 5f2d0cc (66,121 cells) went through the
whole flow at commit 26cc7dc, from the floorplan to the ECO stage, in
7 minutes with 8 threads. The sign-off command then ran on the ECO
database and its GDS in 49 minutes. The table below gives the flow's own
figures at each stage, at the slow corner.

===========  =========  =========  ========================  ===========  ======
Stage        Setup WNS  Hold WNS   Global-route overflow     Router DRC   Util.
===========  =========  =========  ========================  ===========  ======
Placement    +25.4 ps   --         --                        --           56%
Clock tree   +21.6 ps   +3.5 ps    --                        --           56%
Route        +29.7 ps   +1.5 ps    6,997 (derated capacity)  0            57%
Final        +83.4 ps   -43.0 ps   --                        --           57%
ECO          +29.7 ps   +3.6 ps    --                        0            57%
===========  =========  =========  ========================  ===========  ======

Global routing ended 6,997 tracks over the derated capacity of its gcell
edges, with no edge short of real tracks, mostly on the horizontal layers
under the warp and the first five lanes (``r03_congestion.png``).
Detailed routing finished clean. The final extraction showed hold misses
of 43 ps into the SRAM write-data pins, which the ECO stage repaired.

2 Sign-off
==========

Sign-off gave SIGNOFF FAIL with 25 checks passed. The failing items are
quoted below from its report.

::

   FAIL  electrical   8 of 13 items passed
     fail slew/func/SS: 84 pins over; worst u_accumulator.lanes[0].u_lane.sums[44]/SE 0.4328 ns (at most 0.32)
     fail port_buffers: 35 ports meet logic with no buffer or pad between: m_axis_tready, s_axis_tdata[0], ...
   FAIL  slack        36 of 39 items passed
     fail hold/shift/SS: -0.051979 ns (at least 0), scan_en to u_accumulator.lanes[4].u_lane.right[9]/SE
   FAIL  clocks       14 of 16 items passed
     fail slew/func/TT: 141.13 ps (at most 60), u_sequencer.cycle_count[0]/CLK; 19 of 13902 pins over
   ERROR record       runs/signoff.csv has no row for rpu

Setup slack was +32.1 ps at SS and hold +2.6 ps at FF in the functional
mode. IR drop was 1.16% against 2%, and the workload's power 75.0 mW.

3 Causes and fixes
==================

The slow SE pins sat at the end of a scan-enable tree with 32 loads a
buffer, so the tree now has 16. Inputs and outputs had no buffer of their
own, so the placement stage now buffers every port, with ``scan_mode``
buffered by hand because it is a constant of the functional constraints.
The shift-mode hold misses are scan-enable paths that the functional
constraints hold constant, so the ECO stage now runs a second hold pass
with the shift-mode constraints.

The 19 slow clock pins shared a leaf net with two SRAM clock pins, which
the tree step had hung on the nearest leaf. Each SRAM clock pin now gets a
buffer of its own. While checking that fix, one SRAM was found hung on a
leaf behind the parallax unit's clock gate, which is closed outside the
final pass. It passed the gate-level runs only because that leaf was
never chosen in R03. The SRAMs are now hung only on ungated leaves.

The four-state reset check failed on the RTL of this run with
``m_axis_tlast`` and ``m_axis_tuser`` unknown after reset; the output
register was changed (commit "Clear the output's tlast and tuser in
reset").
