..
   -------------------------------------------------------------------
   r04_port_buffers_and_scan.rst  Second layout: ports, scan enable, SRAM clocks
   -------------------------------------------------------------------

===============================================
R04 Port buffers, scan-enable tree, SRAM clocks
===============================================

1 Run
=====

The RTL with the output-register fix was synthesized again (66,481 cells)
and taken through the whole flow with the fixes of R03: buffers on every
port, a scan-enable tree of 16 loads a buffer, a hold pass with the
shift-mode constraints in the ECO stage, and a buffer of its own at each
SRAM clock pin on an ungated leaf. The flow took 6 minutes from placement
with 8 threads. Its figures at the slow corner are compared with R03
below.

==========================  ===========  ===========
Figure                      R03          R04
==========================  ===========  ===========
Ports buffered              0            121
Route setup WNS             +29.7 ps     +29.1 ps
ECO hold WNS (func)         +3.6 ps      +7.6 ps
Global-route overflow       6,997        2,798
Router DRC after ECO        0            0
==========================  ===========  ===========

The overflow fell by 60%. The run changed the port buffers, the
scan-enable tree and the netlist together, and which of them eased the
south strip was not isolated. The sign-off run on
this database was stopped after its first checks (all passed), because
the clock skew below called for another layout.

2 Clock skew
============

The project's skew check measured the clk_core arrivals on this database.
The registers lay between 325.5 and 370.7 ps at the slow corner, but the
SRAM clock pins lay between 397.5 and 438.0 ps, which made the spread
112.5 ps against the 80 ps target. The SRAMs were late by one buffer
level, because their own buffer hung below a leaf buffer. They now hang
on the net that feeds the nearest ungated leaf buffer, so their own
buffer takes the place of the leaf level (R05).

The check first used the early arrival for the earliest pin and the late
arrival for the latest, which adds the 5% derate of the timing checks to
the spread (165.1 ps on this database). It now uses the late arrival at
both ends, because the derate models on-chip variation and not a
difference between branches of the tree.
