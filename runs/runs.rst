..
   -------------------------------------------------------------------
   runs.rst  Table of the runs of rpu
   -------------------------------------------------------------------

===============
rpu run table
===============

Each run that decided something is listed below with the last stage it
reached and its figures at the slow corner (SS 0.63 V 100 C). Setup and
hold are the flow's own figures after the ECO stage, or the sign-off
command's where a sign-off ran (marked s). Overflow is the global route's
count of tracks over the derated gcell capacity. Area is the standard-cell
and macro area of the design. The record of each run holds the details.

====  ===========================  ==========  ========  ======  ==========  ========  =====  ===========
Run   Record                       Stage       WNS       TNS     Hold WNS    Overflow  DRC    Area
====  ===========================  ==========  ========  ======  ==========  ========  =====  ===========
R01   r01_first_synthesis          synthesis   -19.8 ps  --      --          --        --     20,894 um2
R03   r03_first_signoff            sign-off    +32.1 s   0       -52.0 s     6,997     0      23,441 um2
R04   r04_port_buffers_and_scan    ECO         +29.1 ps  0       +7.6 ps     2,798     0      23,484 um2
R05   r05_sram_clock_level         sign-off    +28.3 s   0       +5.5 s      2,749     0      23,314 um2
R06   r06_scan_enable_slew         sign-off    +34.0 s   0       +7.6 s      2,740     0      23,302 um2
R07   r07_scan_enable_kept         timing (b)  +7.2 ps   0       +5.9 ps     6,518     0      23,590 um2
R08   r08_floorplan_routing        ECO         +0.6 ps   0       +7.7 ps     18        0      23,563 um2
R09   r08_floorplan_routing        clock tree  --        --      --          645       --     --
R10   r08_floorplan_routing        ECO         +17.6 ps  0       +4.2 ps     6         0      23,635 um2
R11   r08_floorplan_routing        ECO         +1.3 ps   0       +5.9 ps     7         0      23,627 um2
R12   r08_floorplan_routing        global      --        --      --          7,538     --     --
                                   route (c)
R13   r08_floorplan_routing        ECO         +2.4 ps   0       +6.5 ps     9         0      23,584 um2
R14   r14_closing                  sign-off    +26.9 s   0       +4.1 s      6         0      23,635 um2
R15   r15_release                  sign-off    +26.9 s   0       +4.1 s      6         0      23,635 um2
R16   r16_hold_and_regions         route (d)   -95.7 ps  -1,698  +5.3 ps     16        0      23,563 um2
R17   r16_hold_and_regions         route (d)   +15.3 ps  0       +8.4 ps     1         0      23,682 um2
R18   r16_hold_and_regions         ECO (d)     +23.8 ps  0       +4.2 ps     6         0      23,638 um2
R19   r16_hold_and_regions         ECO (d)     +17.3 ps  0       +6.2 ps     1         0      23,646 um2
R20   r16_hold_and_regions         ECO         +7.1 ps   0       +7.3 ps     2         0      23,585 um2
R21   r16_hold_and_regions         ECO (d)     +17.3 ps  0       +6.2 ps     1         0      23,646 um2
R22   r16_hold_and_regions         sign-off    +28.8 s   0       +6.1 s      1         0      23,646 um2
                                   (e)
R23   r23_closing                  sign-off    +28.8 s   0       +6.1 s      1         0      23,646 um2
R24   r24_release                  sign-off    +28.8 s   0       +6.1 s      1         0      23,646 um2
R25   r25_grade (f)                sign-off    +21.4 s   0       +6.4 s      5         0      23,629 um2
                                   (e)
R26   r25_grade (f)                sign-off    +10.2 s   0       +7.3 s      4         0      23,611 um2
R27   r27_release                  sign-off    --        --      --          1         0      23,646 um2
                                   (g)
R28   r27_release (f)              sign-off    +10.2 s   0       +7.3 s      4         0      23,611 um2
R29   r27_release                  sign-off    +28.8 s   0       +6.1 s      1         0      23,646 um2
R30   r27_release (f)              sign-off    +10.2 s   0       +7.3 s      4         0      23,611 um2
R31   r31_spares (h)               ECO         +23.9 ps  0       +7.9 ps     1         0      23,673 um2
R31   r31_spares (f, h)            sign-off    +22.3 s   0       +6.9 s      8         0      23,756 um2
R32   r31_spares                   sign-off    +13.8 s   0       +7.9 s      3         0      23,700 um2
R33   r31_spares (f)               sign-off    +22.3 s   0       +6.9 s      8         0      23,756 um2
R34   r34_release                  sign-off    +13.8 s   0       +7.9 s      3         0      23,700 um2
R35   r34_release (f)              sign-off    +22.3 s   0       +6.9 s      8         0      23,756 um2
R36   r36_eco1 (i)                 sign-off    --        --      --          (j)       0      23,700 um2
R37   r36_eco1 (f, i)              sign-off    --        --      --          (j)       0      23,756 um2
R38   r36_eco1 (k)                 sign-off    +13.8 s   0       +7.9 s      (j)       0      23,700 um2
R39   r36_eco1 (f, k)              sign-off    +22.3 s   0       +6.9 s      (j)       0      23,756 um2
R40   r40_release                  sign-off    +13.8 s   0       +7.9 s      3         0      23,700 um2
R41   r40_release (f)              sign-off    +22.3 s   0       +6.9 s      8         0      23,756 um2
R42   r40_release (k)              sign-off    +13.8 s   0       +7.9 s      (j)       0      23,700 um2
R43   r40_release (f, k)           sign-off    +22.3 s   0       +6.9 s      (j)       0      23,756 um2
R44   r44_clean_signoff (k, l)     sign-off    +13.8 s   0       +7.9 s      (j)       0      23,700 um2
R45   r44_clean_signoff (f, k, l)  sign-off    +22.3 s   0       +6.9 s      (j)       0      23,756 um2
R46   r46_b0 (m)                   power       +22.2 ps  0       +7.2 ps     7         0      23,670 um2
R47   r46_b0 (m)                   power       +34.5 ps  0       +6.6 ps     2         0      23,605 um2
R48   r46_b0 (m)                   power       +26.4 ps  0       +6.6 ps     17        0      24,516 um2
R49   r46_b0 (n)                   sign-off    +33.1 s   0       -7.1 s      17        0      24,352 um2
R50   r46_b0 (n)                   sign-off    +8.4 s    0       -5.6 s      --        0      24,301 um2
R51   r46_b0 (n)                   sign-off    +27.1 s   0       +5.4 s      2         0      23,753 um2
R52   r52_release (n)              sign-off    +27.1 s   0       +5.4 s      2         0      23,753 um2
R53   r52_release                  sign-off    +13.8 s   0       +7.9 s      3         0      23,700 um2
R54   r52_release (f)              sign-off    +22.3 s   0       +6.9 s      8         0      23,756 um2
R55   r52_release (k)              sign-off    +13.8 s   0       +7.9 s      (j)       0      23,700 um2
R56   r52_release (f, k)           sign-off    +22.3 s   0       +6.9 s      (j)       0      23,756 um2
R57   r57_b0_1150 (o)              power       +12.1 ps  --      +5.8 ps     --        --     --
R58   r57_b0_1150 (o)              sign-off    +20.3 s   0       +6.0 s      3         0      23,775 um2
R59   r57_b0_1150 (n)              sign-off    +24.0 s   0       +6.6 s      --        0      --
R60   r57_b0_1150 (n)              sign-off    --        --      --          --        --     --
R62   r57_b0_1150 (n)              sign-off    +20.9 s   0       +7.1 s      6         0      23,709 um2
R63   r57_b0_1150 (o)              sign-off    +20.3 s   0       +6.0 s      3         0      23,775 um2
R64   r64_release (n)              sign-off    +20.9 s   0       +7.1 s      6         0      23,709 um2
R65   r64_release (o)              sign-off    +20.3 s   0       +6.0 s      3         0      23,775 um2
R66   r64_release                  sign-off    +13.8 s   0       +7.9 s      3         0      23,700 um2
R67   r64_release (f)              sign-off    +22.3 s   0       +6.9 s      8         0      23,756 um2
R68   r64_release (k)              sign-off    +13.8 s   0       +7.9 s      (j)       0      23,700 um2
R69   r64_release (f, k)           sign-off    +22.3 s   0       +6.9 s      (j)       0      23,756 um2
R70   r70_pixel_reset (p)          timing      +24.6 s   0       +5.5 s      --        --     --
R71   r70_pixel_reset (p)          timing      +17.0 s   0       +5.9 s      --        --     --
R72   r70_pixel_reset (n, p)       sign-off    +30.1 s   0       +7.0 s      0         0      23,517 um2
R73   r70_pixel_reset (o, p)       sign-off    +18.4 s   0       +6.6 s      4         0      23,872 um2
R74   r70_pixel_reset (p)          sign-off    +14.7 s   0       +7.8 s      5         0      23,456 um2
R75   r70_pixel_reset (f, p)       sign-off    +17.0 s   0       +6.5 s      5         0      23,601 um2
R76   r70_pixel_reset (p, q)       sign-off    +27.1 s   0       +6.0 s      2         0      23,535 um2
R77   r70_pixel_reset (f, p, q)    sign-off    +31.4 s   0       +5.9 s      4         0      23,755 um2
R78   r70_pixel_reset (n, p)       sign-off    +30.1 s   0       +7.0 s      0         0      23,517 um2
R79   r70_pixel_reset (n, p)       sign-off    +30.1 s   0       +7.0 s      0         0      23,517 um2
====  ===========================  ==========  ========  ======  ==========  ========  =====  ===========

(c) stopped. From R08 on the overflow is counted at the derived layer
adjustments, and from R10 on in the new global route after repair.
R01 has no wires or clock tree, and its WNS is that of the constraints
alone. (b) R07 ran the sign-off command's timing groups only, which found
every slack item met; its WNS is the flow's. The hold figure of R03 is the scan-shift mode's, which the flow did
not yet repair. R02 is the mutants run (``r02_mutants``), which has no
layout. (d) Stopped in the ECO stage, whose detailed placement failed its
padding check. The figures are the route stage's for R16 and R17 and
those of the ECO's functional pass for R18, R19 and R21. (e) The sign-off
command's slack and electrical checks only. The DRC count from R16 on is
the router's. (f) The grade ``rpu-1150``, with clk_core at 870 ps, built
in its own folder. Its WNS is against the 870 ps period. (g) The
sign-off command refused ``--record`` with ``--release`` and ran no
check. Its layout is R23's. (h) The first layouts with spare cells, on which the
sign-off command ran only some groups with ``--only``: structure,
equivalence and RTL on both, with placement, LVS, electrical, gatesim,
DRC and routing on ``rpu`` and slack and clocks on the grade. ``rpu``'s
figures are the flow's, and the grade's layout is R33's. (i) The first layouts after the metal-only
change, on which the sign-off command ran frozen, structure, equivalence
and RTL only, with frozen in error until its start became the base's DEF.
R37's connection list was replaced before R39. (j) The change reroutes
its nets alone and runs no global route of the design, so the base's
overflow stands. (k) ``rpu-eco1`` and ``rpu-1150-eco1``, the bases of R32
and R33 after the metal-only change, whose area and cells are the bases'. (l) ``make signoff`` alone from an empty build
folder, at commit 0aa6f30. (m) Builds of ``rpu-b0`` for one power measure each,
with the sign-off command's power check alone, and the flow's slacks
and area. (n) ``rpu-b0``, the B0 stepping; R49 and R50 failed on hold and
on own checks, and R51 is its record run. R59 failed ``make check-scan`` and R60
the gate-level benches and equivalence (runs/r57_b0_1150.rst), and R62 is
the record run of its layout with B0's new clock-tree stage. (o)
``rpu-b0-1150``, B0 at 870 ps. R57 is its first layout, with release
1.5's B0 stages, whose slacks, power and paths were taken but whose
sign-off was not recorded; R58 is its record run and R63 repeats it. (p) The
pixel-reset mend (runs/r70_pixel_reset.rst). R70 and R71 are the layouts
of its first and second fixes, on which the sign-off command ran its
structure, crossing and timing checks alone, on ``rpu`` and ``rpu-b0``
and on ``rpu-b0-1150``, ``rpu-1150`` and ``rpu-1150-eco1``; their figures
are the least of those designs'. R72 to R77 are the record runs of the
six designs, R72 in the working tree and the others in a fresh clone,
and R78 repeats R72 in the clone at 15f0590 and R79 with the release
bars,
with the overflow of the route stage's global route after repair. (q)
``rpu-eco1`` and ``rpu-1150-eco1`` laid out afresh from their patched
copy.
