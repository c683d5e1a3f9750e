..
   -------------------------------------------------------------------
   chip_trial.rst  Block abstract routed over in a trial chip
   -------------------------------------------------------------------

=======================================
Chip-level trial of the block abstract
=======================================

1 Run
=====

The LEF abstract of release 1.1 (commit 2679893) was placed as a fixed
macro in a small top of its own. Signal nets were routed across it, and
the top's M8 and M9 supply grid was joined to the block's supply pins.
The abstract is the ECO-stage LEF of a build of that commit (SHA-256
starting ``7a59e3fd81731d33``), written by ``flow/lib/abstract.tcl``.
``scripts/chip_trial.tcl`` builds the top, routes it and checks the
result in one session of the router, started by
``make chip-trial THREADS=4 CHIP_LEF=...`` (``scripts/chip_trial.mk``).
The run recorded here took 1.2 s, and its results are in
``build/chip_trial/``. The same trial on the abstracts of both grades of
release 1.2 (commit 7c5da9e), which are equal to release 1.1's byte for
byte, gave the same figures, and so did the trial on the abstracts of
both designs with spare cells (runs R32 and R33, commit b22951c), again
equal to release 1.1's, and on the abstracts of the two designs after
the metal-only change (runs R38 and R39, layouts of commit f10dfc2),
which are equal to release 1.1's as well, and on the abstract of
``rpu-b0`` (R51's layout, commit f543c68, ``make chip-trial GRADE=rpu-b0
CHIP_DIR=build/chip_trial_rpu-b0``), byte-equal to release 1.1's, with
router DRC 0 and no wire piece off a reserved track.

The figures of the run are given in the table below.

=====================================  ======================================
Check                                  Result
=====================================  ======================================
Reserved tracks open in the abstract   459 of 459 on M6, 918 of 918 on M7
Block supply strap ends joined         168 of 168
Supply grid, ``check_power_grid``      VDD and VSS connected
Router DRC violations                  0
Wire pieces over the block             48 on M6, 24 on M7, 0 on other layers
Pieces and vias off a reserved track   0
Failed checks                          0
=====================================  ======================================

2 Top
=====

The top is 345.600 x 198.720 um with the block at (25.920, 25.920) in
R0. Its margin is the block's M9 strap pitch (20.48 um) rounded up to
the 8.64 um grid that the rows, the sites and the reserved-track step
share, so each side of the block carries M9 straps of both supplies.
Because the origin is a multiple of 0.32 um, the block's reserved tracks
fall on the top's own M6 and M7 tracks. The top's netlist holds the
block alone, with its signal pins left open. The script then adds the
trial nets and their ports, as listed in the table below.

============  =====  ========================  ===============================
Nets          Count  Ports                     Spread
============  =====  ========================  ===============================
``row_*``     32     West and east edge, M4    Evenly over the block's height
``column_*``  8      South and north edge, M5  Evenly over the block's width
============  =====  ========================  ===============================

The ports of a net face each other, so that its shortest route runs
straight over the block. Signals route on M2 to M7, the signal layers of
the specification. No standard cell is placed in the top.

3 Abstract by layer
===================

The abstract holds the shapes listed in the table below, as the script
counts them. The share is the obstructed part of the block's outline.

=====  ============  ========  ===========  ===========  ===============
Layer  Obstructions  Covered   Signal pins  Supply pins  Open reserved
=====  ============  ========  ===========  ===========  ===============
M1     1             100.0%    0            0            --
M2     1             100.0%    0            0            --
M3     1             100.0%    0            0            --
M4     137           100.0%    104          0            --
M5     24            100.0%    22           0            --
M6     459           70.0%     0            0            459 of 459
M7     918           70.0%     0            0            918 of 918
M8     0             0.0%      0            56           --
M9     0             0.0%      0            28           --
=====  ============  ========  ===========  ===========  ===============

M1 to M5 are closed to the chip, apart from the notches around the
block's own pins on M4 and M5. On M6 and M7 only the slots of the
reserved tracks are open. M8 and M9 hold the supply straps and no
obstruction. With M8 straps 1.2 um wide every 2.56 um, the 1.0 um
spacing of wide M8 leaves no room for a chip wire between them. Between
the M9 straps, however, 8.64 um of M9 stays open. The abstract alone
therefore keeps chip wires off M1 to M5 and on the slots of M6 and M7,
while only the chip's own layer range keeps them off M9.

4 Supply grid
=============

The top's grid repeats the block's straps, read from the abstract's
pins. M8 straps are 1.2 um wide every 5.12 um and M9 straps 1.6 um wide
every 20.48 um, VSS half a pitch after VDD, on the same lines as the
block's own. ``pdngen`` made the grid and its M8 to M9 vias, and it
stopped every strap 2 um short of the block's pins, those of its own net
too. The script then joined each end of each block strap to the top's
strap on its line with a piece of the same width. A joint enters the
block's outline only over the 1.7 to 2.2 um between its edge and the
pin's end, where the abstract holds no obstruction, and overlaps the pin
by one strap width. The top adds no via over the block. The report
reads::

   Block strap ends joined        168 of 168
   Top grid VDD                   connected
   Top grid VSS                   connected

In one run made by hand with the joints left out, ``check_power_grid``
found both of the block's supply pins cut off from the top's grid, so
the joints are what connects the block.

5 Routing and DRC
=================

The global route took all 40 nets with no overflow, 12,713 um in all.
The first pass of the detailed route left 9 shorts on M7, and the second
pass cleared them, so the route ended with no violation. The script counts the violations with
``detailed_route_num_drvs`` and also in the router's DRC report, and it
stops if the two counts differ. The report reads::

   Router DRC violations          0

6 Wires over the block
======================

The script walks every wire piece, patch and via of the 40 nets that
overlaps the block's outline. A piece passes when it lies along its
layer's direction, with its centre line on a reserved track. A via
passes when it joins M6 and M7 at a crossing of two reserved tracks. The
reserved positions are those of the rules file, counted from the block's
origin. The counts are given in the table below. The length is that of
the part inside the outline.

==========  ======  ==========  =========
Layer       Pieces  Length      Off track
==========  ======  ==========  =========
M6          48      9,402.8 um  0
M7          24      1,182.0 um  0
Via M6-M7   32      --          0
==========  ======  ==========  =========

No piece of any other layer lies over the block. Thirty-one of the 40
nets cross in one straight piece. The other nine shift sideways by one
or three reserved tracks (0.32 or 0.96 um) on a short piece of the other
reserved layer, for example::

   row_03     M7  (93.376 40.896) (93.408 41.888) on a reserved track
   row_03     M6  (25.820 41.856) (93.408 41.888) on a reserved track
   row_03     M6  (93.376 40.896) (321.484 40.928) on a reserved track

Every piece is listed in ``build/chip_trial/wires_over_block.rpt``.

7 Broken inputs
===============

The script was run once on each of the inputs below, each made from the
same abstract, and failed as follows. It exits 1 on a failed check and 2
where it cannot check.

========================================  ====  ==============================================================
Input                                     Exit  Message
========================================  ====  ==============================================================
M6 obstructions removed                   1     ``26 M6 pieces over the block are off the reserved tracks``
One M7 slot covered by an obstruction     1     ``the abstract covers 1 of 918 reserved M7 tracks``
The router's own abstract (6_final)       1     ``the router leaves 84 DRC violations``, no wire crosses
Abstract file missing                     2     ``cannot check: cannot read ...``
========================================  ====  ==============================================================

The router's own abstract covers every layer whole, so all 40 nets went
around the block, and the router reported 84 shorts on M8 between the
supply nets and the abstract's cover. With M6 open, 26 M6 pieces left
the reserved tracks. The 84 violations listed in
the DRC report matched the router's own count.

8 Not run
=========

* The block's own signal pins were not wired in the top, so pin access
  from the chip to the block's M4 and M5 pins is untried.
* The 40 nets use a small part of the 459 M6 and 918 M7 reserved
  tracks. Routing at the full capacity of the slots was not tried.
* No standard cell, buffer or tap is placed in the top, and no timing
  or IR drop is computed there.
* The router's DRC covers the signal wires against the block's
  obstructions and the supply shapes. The supply grid and its joints had
  no DRC of their own, and no GDS of the top was merged or checked.
* One run made by hand with signals allowed on M2 to M9 put no wire on
  M8 or M9 over the block. This rests on the router's choice and not on
  the abstract, which leaves M9 open between the block's straps.
