..
   -------------------------------------------------------------------
   integration.rst  Chip integration notes for rpu
   -------------------------------------------------------------------

==================================
Licancabur-RPU integration notes
==================================

1 Block
=======

``rpu`` is delivered as a flat hard block in ASAP7 with its GDS, LEF
abstract, Liberty timing models of the slow and fast corners, gate-level
netlist, SPEF and the constraints of both modes (``make views``). The
block owns its metal up to M7 except every fifth M6 and M7 track, which is
left free for the SoC's own routing. M8 and M9 carry the block's supply
straps, which are also its supply pins (``VDD`` and ``VSS``).

2 Clocks and resets
===================

The two clocks are asynchronous and enter on the south edge. The table
below gives what the SoC must supply.

============  ========  ================================================================
Pin           Period    Requirement
============  ========  ================================================================
clk_core      943 ps    Free running during and after reset; 100 MHz in scan shift
clk_pix       2,500 ps  Free running during and after reset; 100 MHz in scan shift
rst_core_n    async     Low for at least 4 clk_core cycles, both clocks running at release
rst_pix_n     async     Low for at least 4 clk_pix cycles, both clocks running at release
============  ========  ================================================================

The resets are asserted asynchronously and released inside the block
through two-stage synchronizers, so the SoC needs no reset
synchronization of its own. The outcome of each reset alone is given in
the interface specification, section 4.

3 Port timing
=============

The budgets that the block was closed to are listed below. Input and
output delays count from the mean arrival of the block's own clock at the
port registers, as the block's Liberty model reports.

===================  ========  ============  ==================================
Ports                Clock     Budget        Neighbour
===================  ========  ============  ==================================
``s_axis_*``         clk_pix   1,000 ps      Pyramid stage, adjacent, west
``m_axis_*``         clk_core  470 ps        Obstacle detector, distant, east
``scan_*``           either    2,000 ps      Test controller, shift mode only
===================  ========  ============  ==================================

``m_axis_tready`` reaches the output load enable through one gate, so its
path is combinational to that register and not to any output. All other
inputs go straight to a register and all outputs come straight from one.

4 Test
======

Full scan uses eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 0
holds the clk_pix flops and chains 1 to 7 the clk_core flops. The scan
flops of ASAP7 have only an inverting output, so a chain inverts the data
once per flop. ``scan_mode`` high bypasses the reset synchronizers and
holds the clock gates open through their test enables while ``scan_en`` is
high. In functional operation both must be held low.
