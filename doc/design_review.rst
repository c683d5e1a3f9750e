..
   -------------------------------------------------------------------
   design_review.rst  Plan review findings and their coverage
   -------------------------------------------------------------------

===============================
Licancabur-RPU plan review
===============================

1 Findings
==========

Each fault of the plan that was shown with a failing case, before the
design work, is listed in the table below with its severity, the change
made to the plan or specification, and the bench run or check that covers
it. Bench runs are named by their ``+test`` value. Every bench run marked
R23 passed in the whole sign-off run R23 (commit 12c863b), in the bench
check on the RTL and in the gate-level check on the synthesized and final
netlists. A check marked R23 passed on the layout of that run. The run records in ``runs/`` hold the figures.

====  ========  ==================================================  ========================================================  ==================================================
No.   Severity  Failing case                                        Fix                                                       Covered by
====  ========  ==================================================  ========================================================  ==================================================
R1    high      Core reset held while the sequencer keeps a unit's  Every clock gate's enable is ORed with the synchronized   ``reset_core`` (reset during a solve), R23.
                clock gate closed: the gated flops see no edge and  reset of its domain, and the minimum reset width is       Four-state reset check on the RTL and the
                m_axis_tvalid leaves reset unknown                  stated per clock                                          synthesized netlist, tests power_up and core_gated
                                                                                                                              (``make check-reset``), R23. Every bench run on
                                                                                                                              the synthesized and final netlists from three
                                                                                                                              random states and from all ones (sign-off
                                                                                                                              gatesim), R23
R2    high      A 2% expansion warps row 63 to 63.63, so its +1     The warp flags any pixel whose integer coordinate lies    ``edges``, ``small`` (partial word at width 200),
                neighbour wraps to row 0, and at width 200 column   outside 0..W-2 by 0..H-2, which then gets weight 0 and    R23
                200 lies in a word never written                    the invalid height
R3    high      A registered m_axis_tready learns of a handshake    m_axis_tready drives the output load enable through one   ``stalls`` (random and long backpressure,
                one cycle late, so a beat is repeated or lost       gate, inside the 470 ps east budget                       stability assertions), R23. East port budget in
                                                                                                                              the sign-off slack check, R23 and R23
R4    medium    Port-referenced latency differs by one cycle        The core schedule from the read of the last pixel beat    ``workload`` (constant ``solve_cycles``), R23.
                between frames because of the asynchronous          is fixed, and the port count may spread by one cycle      Latency identity and port spread of
                crossing                                                                                                      ``make check-targets`` (535,913 core cycles in
                                                                                                                              every frame, spread 0), R23
R5    medium    A synchronously reset s_axis_tready still accepts   s_axis_tready and m_axis_tvalid come from flops with an   ``reset_pix``, ``reset_core`` (both flops checked
                a beat 0.5 ns after rst_pix_n falls                 asynchronous clear from each reset port behind them       to fall at once, no transfer while a reset is
                                                                                                                              low), R23. Entry of the handshake flops in the
                                                                                                                              sign-off crossings check, R23
R6    medium    Pixel reset 1 ns after the last beat: frame both    The frame boundary is the core's read of the last pixel   ``reset_pix`` (reset just before and just after
                kept and dropped                                    beat, and a pixel reset before it drops the frame         the edge that takes the last beat, some cycles
                                                                                                                              after it, and inside the pixel packet), R23
R7    medium    14 lanes could be chosen to reach a size with no    LANES is 11 or 15 only, the nearer to 50,000 cells at     Cell count of the first synthesis (run record R01)
                gain                                                the first synthesis, with hold buffers in the estimate
R8    medium    The projective Jacobian term reaches 319 for a      Operand width from the bound over the accepted            ``projective`` (saturation status bit), R23
                +-255 operand                                       homography range, saturation with a status bit
R9    low       Chain balance within 10% cannot include the         Chains 1 to 7 are balanced within 10% of each other,      Chain table of ``scripts/pin_table.py`` (chain 0
                clk_pix chain                                       chain 0 holds the clk_pix flops                           holds all 564 clk_pix flops, chains 1 to 6 hold
                                                                                                                              1,904 and chain 7 1,905), R23. Scan shift
                                                                                                                              simulation through every chain (``make
                                                                                                                              check-scan``), R23. ``make check-floorplan`` in CI
====  ========  ==================================================  ========================================================  ==================================================

2 Second review
===============

The cases below were found in a second reading of the plan. Each held
for the plan, and each is now settled in the specification and in the
model.

====  ========  ==================================================  ========================================================  ==================================================
No.   Severity  Failing case                                        Fix                                                       Covered by
====  ========  ==================================================  ========================================================  ==================================================
C1    medium    Frame N+1's configuration, parsed during frame N's  The ingest keeps the parsed configuration in its own      ``stalls`` (a new FOE, camera height and threshold
                final pass, replaces the FOE and camera height      registers, and the working copy is loaded only after the  on every frame, with backpressure), R23
                that N's last heights still use                     previous frame's last height has left the parallax unit
C2    medium    A ROI origin moved by 8 pixels leaves every sample  The origin is stored with each frame set, and the warp    ``origin``, R23
                8 columns off                                       adds the difference of the two origins. The prediction,
                                                                    solved homography and FOE are stated in template-centred
                                                                    coordinates
C3    medium    After a dropped frame the next frame is matched     The next complete frame after any dropped frame has no    ``dropped``, ``malformed``, R23
                against a template two frames old                   template
C4    medium    The height is undefined where the gradient along    The height is invalid when the change along the line      ``flat``, FOE inside the ROI in ``stalls``, R23
                the FOE line is zero, and at the FOE itself         from the FOE is below 256 grey levels, which includes
                                                                    the FOE itself
C5    medium    At 32 x 64 the affine term gx y reaches 394 and     Every Jacobian term is a 17-bit operand sized from the    ``small`` (32 x 64 frames), ``projective``, R23
                wraps in a 9-bit operand, and 1/D was missing from  bound 255 max(1, abs(x), abs(y)) / D and saturates with
                the bound                                           a status bit
C6    medium    After a reset the ingest skipped to the next        After a reset the ingest discards only beats with tuser   ``reset_core`` (reset inside a configuration
                packet end and so lost the configuration packet     low, and a configuration packet shorter than 12 beats     packet, first access after release), R23
                                                                    drops its frame
====  ========  ==================================================  ========================================================  ==================================================

3 Later findings
================

The case below was found after the RTL freeze, by a directed simulation
against the interface specification, and changed the RTL.

====  ========  ==================================================  ========================================================  ==================================================
No.   Severity  Failing case                                        Fix                                                       Covered by
====  ========  ==================================================  ========================================================  ==================================================
L1    medium    A pixel reset while a complete frame waits in the   The ingest remembers whether beats were held in the       ``reset_pix_queued`` (fails on the earlier ingest,
                input FIFO and the ingest is idle loses the frame   cycle before the reset and then drops the frame           passes on the current RTL), R23
                silently: no dropped bit, and the next frame gets   (commit 81f5de2)
                a template two frames old
====  ========  ==================================================  ========================================================  ==================================================

4 Speed grade findings
======================

The plan of the 870 ps grade ``rpu-1150`` was reviewed in the same way
before its first run. Its findings are listed in the table below. A run
named in the last column is recorded in ``runs/``, R26 in
``runs/r25_grade.rst`` and the release runs R28 to R30 in
``runs/r27_release.rst``. R28 and R30 repeat R26's layout bit for bit and
passed the same checks.

====  ========  ==================================================  ========================================================  ==================================================
No.   Severity  Failing case                                        Fix                                                       Covered by
====  ========  ==================================================  ========================================================  ==================================================
G1    high      ``m_axis_tready`` to the output load enable gets    The port's buffer drives the load gate with no buffer     Sign-off slack of the grade, R26 (setup +10.2 ps
                372 ps from the mean clk_core arrival at 870 ps,    tree, sized and in SLVT where needed. Clocking the        overall). ``make path-groups``: the tready path
                and release 1.1's path needs about 390 ps           output registers late was held in reserve                 at +39.5 ps, 260.1 ps from the port against
                                                                                                                              300.6 ps in release 1.1, R26
G2    high      The FIFO pointer, word and reset bounds stay at     Every bound that stands for the clk_core period is        Constraints as sign-off read them, all four
                943 ps in the grade, which lets two read-pointer    derived from the grade's period, and each grade's         bounds at 0.870 ns (``max_delays_ns``), R26.
                steps overlap at the pixel side                     hand-off SDC is written with its own period               Hand-off SDCs of both grades read back and
                                                                                                                              compared, R26 and release 1.1's layout
G3    medium    A new synthesis at 870 ps resizes the die out of    The grade takes release 1.1's die and core as fixed       Targets check of the grade (starting utilization
                release 1.1's slot, or pushes the starting          numbers, and its synthesis may grow by about 500 um2      51.9%), R26. Synthesis growth 121.4 um2. Pin
                utilization past 53% on a fixed die                 at most                                                   comparison and byte-equal LEF abstract, R26
G4    medium    Useful skew on the solver's held registers takes    Skewed groups are stitched together in their chains,      No useful skew used. Hold at FF in both modes
                the same amount from the scan-in hold of the next   hold is checked at FF in both modes at every step, and    +7.3 ps, scan shift through all eight chains of
                flop in each chain (+6.1 ps at FF)                  the held-to-held path is restructured or sized            the grade's netlist, R26
G5    high      With one sign-off name the grade's record and open  The grade signs off as ``rpu-1150`` in its own folder,    Separate records and build folders, the released
                rows overwrite or cover the released design's; a    pins come from a list that only the grade applies, and    design's netlist and DEF rebuilt bit for bit
                pin list moves the released design; an RTL change   an RTL change would be made once and both designs         after the grade's changes (SHA-256 as R23), pin
                resynthesizes it                                    signed off again. No RTL change was needed                comparison of both designs. Release runs R29
                                                                                                                              (``rpu``, record check against R23's figures)
                                                                                                                              and R30 (``rpu-1150``) from one clean commit
====  ========  ==================================================  ========================================================  ==================================================

5 Spare-cell findings
=====================

The plan of release 1.3's spare cells was reviewed in the same way before
its first run. Its findings are listed in the table below. The runs named
in the last column are recorded in ``runs/r31_spares.rst``.

====  ========  ==================================================  ========================================================  ==================================================
No.   Severity  Failing case                                        Fix                                                       Covered by
====  ========  ==================================================  ========================================================  ==================================================
S1    high      ``rpu`` places its clock pins at their registers'   Both designs take release 1.1's die and core as fixed     Pin comparison and ``make abstract-compare``
                centroid and its scan pins under its chains' ends,  numbers and every signal pin from the pin list, and the   (release 1.1's SHA-256) of both designs, R31,
                so spares move its pins and its abstract            spares go in after the floorplan                          R32 and R33
S2    medium    A cell at the north end of an SRAM channel lies     Two islands with a reduced mix in each channel, at a      Spare check's distance bound on both final
                more than 40 um from every island outside the       quarter and three quarters of its height, at least 3 um   layouts (farthest cell 29.9 um), R32 and R33.
                macro row                                           from the macros                                           Fails on a moved island (check-scripts-negative)
S3    high      The stitch takes every cell with SI and SE and a    Spare flops are scan flops on an ungated leaf of their    Spare check (clock, SE, SI and QN of every spare
                spare check that wants every spare pin tied fails   domain's clock with D tied low, in that domain's chains;  flop) and scan shift through all eight chains
                on every scanned spare flop                         only their clock, SI, SE and QN are on live nets          (13,965 flops) on both final netlists, R32, R33
S4    medium    A fix on the input register or the FIFO write side  The islands g02 and g12 nearest the input FIFO and        Spare table (four spare flops on clk_pix in
                needs a clk_pix register, and a clk_core spare      ingest region hold clk_pix spare flops in chain 0         chain 0), scan shift of chain 0 (568 flops), R32
                reclocked in metal breaks its chain                                                                           and R33
S5    high      If the equivalence or RTL check reports the spare   Spares are unobservable with ``scan_en`` at 0 under the   Structure, equivalence and RTL checks with
                flops as unmatched registers, no entry can name     existing inserted-scan entry; the structure, equivalence  ``--only`` on the first layouts with spares, R31:
                instances, and a ``tool:`` row fails the release    and RTL checks run on the first layout with spares        all pass, with no ``[[allow]]`` entry needed
                                                                    before any closure                                        because no spare output drives a net. Whole
                                                                                                                              sign-off of both designs, R32 to R35
====  ========  ==================================================  ========================================================  ==================================================


6 Metal-only change findings
============================

The plan of release 1.4's metal-only change was reviewed in the same way
before its first run. Its findings are listed in the table below. The runs
named in the last column are recorded in ``runs/r36_eco1.rst``.

====  ========  ==================================================  ========================================================  ==================================================
No.   Severity  Failing case                                        Fix                                                       Covered by
====  ========  ==================================================  ========================================================  ==================================================
E1    high      The detector holds ``m_axis_tready`` low on         The bit is set on ``m_axis_tvalid`` high and              Patched bench, ``stalls`` (beat 0 of a leading
                leading beat 2 for 5,000 cycles, the first height   ``m_axis_tready`` low on any beat                         packet stalled alone) and ``reset_core``, on the
                slips by 5,000 cycles, and a set term that needs    (interface specification section 3.1)                     RTL and the synthesized and final netlists of
                ``m_axis_tuser`` low leaves bit 5 at 0                                                                        both changed designs, R38 and R39
E2    high      The ``stalls`` run on the changed RTL sets bit 5    ``tb/`` and ``tests/`` stay release 1.3's; the bench      Lock check and the locked bench of ``rpu`` and
                in beat 0 of frames 3 and 4, which the locked       change is a patch in ``eco/`` applied to a copy, and the  ``rpu-1150``, the patched bench in the sign-off of
                bench compares with the locked vectors              changed designs' configuration takes the copy's design    ``rpu-eco1`` and ``rpu-1150-eco1``, R38 to R43
                                                                    file
E3    medium    A thirteenth bench run exceeds the command's        The directed cases fold into the existing runs, and       The patched bench's count line (``stalls``: 10
                twelve, and a stall in beat 0's FIFO cycle needs a  ``stalls`` gains six frames without a template after its  leading packets, 8 set, 2 in the same or the next
                frame without a template right behind a stalled     four stalled frames                                       cycle; ``reset_core``: 4 cleared by the reset),
                frame                                                                                                         bench time 24.2 s, R38 and R39. Six faults of
                                                                                                                              the register fail the patched bench
E4    high      The spare check fails on every spare that the       The ECO script writes the spare pins that it put on       Spare check on both changed layouts, R38 and R39.
                change uses: D of the spare flop off its tie and    functional nets, and the check holds those to their       Without the list it fails (16 misses on
                the gates' outputs on functional nets               listed nets and every other spare to the old rules        ``rpu-1150-eco1``), and it fails on a spare input
                                                                                                                              put on ``m_axis_tready`` outside the list
                                                                                                                              (check-scripts-negative)
E5    high      A tree without commit ebccd06 has no base database  The bases build from the working tree, whose sources      ``make signoff`` of all four designs from a clean
                for ``frozen`` and ``equiv`` when the base is       stay release 1.3's, and their DEF SHA-256 is checked      checkout, base DEFs equal to R34 and R35, R40 to
                rebuilt from history while ``rtl/`` changes         against release 1.3's before the change is applied        R43
====  ========  ==================================================  ========================================================  ==================================================

7 Power recovery findings
=========================

The plan of the B0 stepping (specification section 13) was reviewed in
the same way before its RTL was written. Its findings are listed in the
table below. The runs named in the last column are recorded in
``runs/r46_b0.rst`` and ``runs/r52_release.rst``.

====  ========  ==================================================  ========================================================  ==================================================
No.   Severity  Failing case                                        Fix                                                       Covered by
====  ========  ==================================================  ========================================================  ==================================================
P1    high      The clock-tree stage takes each SRAM clock pin off  B0's clock-tree stage (``flow/b0/cts.tcl``) moves each    The stage's own check on every B0 layout (8 macros
                its net and hangs it on the ungated tree, so in B0  macro's gate, not its pin, onto the tree, and fails if a  through their own gates, R47 to R52), ``make
                the gate drives nothing and the macros are clocked  macro's clock pin is reached past its gate                check-macro-gates`` on the final layout and its
                every cycle, and CI, which stops at global                                                                    negative case, equivalence and RTL checks in R51
                placement, never shows it                                                                                     and R52, SRAM Liberty power 23.89 to 4.47 mW (R46
                                                                                                                              to R47)
P2    high      With the gate in the pin buffer's place, the ICGx1  The gate drives the macro's own BUFx8 at the pin. On the  Skew in the targets check with the SRAM pins
                drives the 25 fF pin with about 165 ps and a 330    leaf buffer's input net the pair still arrived 50 ps      listed (72.6 ps, R51 and R52), the SRAM read paths
                ps slew at SS, beyond the macro's slew table, and   late (102.4 ps of skew in R49), so it hangs one level     and input hold beside A1's (``make sram-paths``,
                the SRAM pins arrive about 115 ps late              higher and replaces two levels                            R47 and R51), the electrical check in R51 and R52
P3    medium    Gating each phase sum bank by its strobe alone      Each bank's enable is its strobe ORed with                The locked bench on B0's RTL and netlists (R51,
                freezes the drain, which runs after the last        ``drain_rotate``, with ``drain_shift`` for bank 0, and    R52), mutants, and the fault
                strobe: the solver gets lane 0's first sum 44       the reset                                                 ``b0/faults/lane_strobe_only.patch``, which fails
                times and the next pass adds onto this pass's sums                                                            the bench
P4    medium    A1's bench patch reads its vectors from A1's copy   B0's copy is made from A1's copy, every B0 target that    CI's ``bench-b0`` step from a clean checkout, and
                in every run, so from a clean checkout B0's bench   runs the bench depends on it, and B0's bench, vectors     ``make signoff GRADE=rpu-b0`` alone in an empty
                runs before that copy exists and all 12 runs fail   and model are compared byte for byte with A1's            build folder (R52)
                to open their vectors
P5    medium    One gate per unit is wrong or saves nothing:        One gate per register stage, enabled by that stage's own  The locked bench on B0, the fault
                enabled by the first stage's valid it pairs one     incoming valid bit, with the valid bits on the free       ``b0/faults/stage_first_valid.patch``, and the
                pixel's fraction with another's 2 x 2 in the        clock                                                     registers' power by unit beside A1's (datapath
                sampler, and the OR of a deep unit's valid bits is                                                            6.18 to 1.56 mW, R42 against R51)
                high in every cycle of a pass
====  ========  ==================================================  ========================================================  ==================================================

8 Fast grade of the B0 stepping findings
========================================

The plan of the B0 stepping's fast grade and of B0's open points
(specification sections 13.3, 13.4 and 14) was reviewed in the same way
before the grade's first run. Its findings are listed in the table below.
The runs named in the last column are recorded in
``runs/r57_b0_1150.rst`` and ``runs/r64_release.rst``.

====  ========  ==================================================  ========================================================  ==================================================
No.   Severity  Failing case                                        Fix                                                       Covered by
====  ========  ==================================================  ========================================================  ==================================================
F1    high      ``flow/lib/route.tcl`` already holds every trunk    The jog count after each stage (``make trunk-jogs``) put  Jogs by stage in R58 and R63 (2 after the detailed
                net to M5 to M7 by name and routes it first, yet    the jogs in the detailed route, where a trunk wire's M6   route, 0 after the first round and after every ECO
                R49 and R50 had 9 and 18 jogs below M5 and R51      track meets the pad of a grid via stack from M5 to M8.    pass), the trunk check's negative case
                needed nine blocking rounds, so a check-only trunk  B0's own route stage (``flow/b0/route.tcl``) blocks each  (``b0/negative/trunk_jog.tcl`` in ``make
                pass fails the first grade layout, and changing     jog and routes its net again, and B0's ECO stage's last   check-scripts-negative``), the rule report of
                the shared ECO stage moves ``rpu`` and              pass is a check that fails on any jog                     every B0 release run
                ``rpu-1150``                                        (``flow/b0/trunk.tcl``). The via stacks themselves come
                                                                    from the shared power grid and stay
F2    high      B0's stages hold their pixel between loads where    ``make b0-module-proofs`` compares each changed module's  Nine modules proved, three undecided and listed
                A1's load every cycle, and the reciprocal and bank  outputs only in the cycles that their valid bits          (``jacobian``, ``ingest``, ``warp``), three
                select gain ports, so a module proof at raw ports   qualify, with ``scan_en`` at 0, gates as load enables,    controls disproved; mutant 93 and its control
                is disproved by design; mutant 93 is not in the     the new ports constrained and a time budget per case; an  undecided and listed (``runs/r57_b0_1150.rst``).
                final patches                                       undecided case is listed and fails the target. Mutant 93  The lockstep check on all twelve runs in every B0
                                                                    is proved against B0 at the top ports (``make             sign-off
                                                                    b0-mutant-proof``)
F3    medium    The chain order comes from                          Every fix lives in B0's own stages or hooks:              The release clone's final DEF and synthesis
                ``flow/lib/scan_stitch.tcl`` and the first route    ``flow/b0/cts.tcl``, ``flow/b0/restitch.tcl``,            SHA-256 of the four A designs equal to R53 to R56
                from ``flow/lib/route.tcl``; changing either        ``flow/b0/route.tcl``, ``flow/b0/eco.tcl`` and            (``runs/r64_release.rst``)
                rebuilds ``rpu`` and ``rpu-1150`` with new DEFs     ``flow/b0/trunk.tcl``; ``flow/lib`` and ``flow/rpu`` are
                and stops the changed designs' ECO at its release   release 1.5's
                1.3 DEF check
F4    medium    A goal of 75% of the fast A1 (57.7 mW) leaves 11    The grade's goal is 50.0 mW, from B0's own figure; a      The grade's power goal in every sign-off of it
                mW, more than the 8.9 mW that the pixel-rate gates  re-laid ``rpu-b0`` stays within 2% of R51's 45.19 mW      (47.20 mW in R58, R63, R65), ``rpu-b0``'s re-laid
                save at 870 ps, so a grade with those gates stuck                                                             power 45.51 mW in R62 and R64 (+0.7% on R51), and
                open passes; a re-laid ``rpu-b0`` passes the same                                                             the power table by group beside
                way                                                                                                           ``rpu-1150-eco1``'s and ``rpu-b0``'s (``make
                                                                                                                              power-groups``, runs/r65_power_groups.txt)
F5    medium    The power check uses the bench's workload at the    ``make power-modes`` estimates idle power (clocks         The integration notes' power-by-mode table for A1
                SDC's period: twelve runs, none shifting at 10 ns   running, no frame) and scan shift power at 100 MHz on a   and B0 at both grades, each figure naming its run,
                or idling, frames back to back, so shift and idle   final layout, from the project's own simulation and       and ``make power-modes-negative``
                power can't come from it                            timer script
====  ========  ==================================================  ========================================================  ==================================================

9 Pixel reset findings
======================

The pixel reset's path into the core domain and the rule for the frame
that it drops were reviewed in the same way after two faults were shown
in released RTL (D1 and D2). The review of the first fix found D3 to D6,
and the fix below closes all but D6, which is kept as the rule. A second
review of that fix found D7 to D9, all in the documents. The runs
named in the last column are recorded in ``runs/r70_pixel_reset.rst``.

====  ========  ==================================================  ========================================================  ==================================================
No.   Severity  Failing case                                        Fix                                                       Covered by
====  ========  ==================================================  ========================================================  ==================================================
D1    high      ``rst_pix_n`` falls between the deadlines of the    The copy feeds a two-flop synchronizer of clk_core        ``make check-pixel-reset`` on the synthesis in CI
                ingest's ``state`` path and of ``frame_dropped``'s  (``u_pix_reset_sync``), and the ingest and the read side  and on every final netlist in ``make signoff``
                and ``prev_valid``'s at one clk_core edge. The      take the reset only from its output                       (697 violations on the released RTL, one register
                reset copy's asynchronous edge reaches them as                                                                in front on the fixed RTL), and its negative case
                data, so frame N is lost with no ``dropped`` bit
                and frame N+1 is solved against the frame before N
D2    medium    A pixel reset with no frame in flight sets          A frame is in flight only when begun (CONFIG to           ``reset_pix_queued``, case ``reset_pix_stray``,
                ``dropped``, after a configuration packet whose     SKIP_DROP, not SKIP_PIXELS) or when a beat with           its first and second resets (fail on the released
                drop was already reported, and with a complete      ``s_axis_tuser`` high waits unread, also behind stray     RTL), and its third for a configuration behind
                frame and 16 stray pixel beats waiting, where the   pixel beats                                               stray beats
                next frame also loses its template
D3    medium    A single register behind the copy samples the       As D1, two flops, which is safe once the write pointer    The synchronizer in every final netlist, whose
                copy's asynchronous assertion and drives the        no longer jumps on a pixel reset (D4)                     first flop the check of D1 lists as the register
                ingest, the read side and B0's gate enables in the                                                            in front
                next cycle
D4    medium    A frame's first configuration beat accepted up to   A pixel reset leaves the write pointer, the read pointer  ``reset_pix_queued``, case ``reset_pix_stray``,
                1.9 ns before ``rst_pix_n`` falls has not crossed   follows the synchronized write pointer while the reset    its fourth and fifth resets (fail on the first
                when the read side empties, so the frame is lost    lasts, and every beat with ``s_axis_tuser`` high that     fix), and the second review's sweep of the fall's
                with no ``dropped`` bit and the next frame keeps a  crosses during it counts                                  time (1,122 runs, none failing, 409 on the first
                template                                                                                                      fix)
D5    low       A malformed configuration packet whose last beat    ``config_waiting`` reads the window after the cycle's     The second review's sweep of the case (2,108 runs,
                is read in the reset's first cycle is reported      read, with no register, and one pixel reset reports one   none failing, 29 on the first fix). No simulation
                twice, once by the packet and once by the reset     drop                                                      fails without the one-drop guard, which matters
                                                                                                                              only when the write pointer's synchronizer takes a
                                                                                                                              third edge
D6    low       A beat with ``s_axis_tuser`` high inside a stray    None. The frame counts as in flight and is reported,      Interface specification 4.1, which states the rule
                pixel packet counts as a frame at a pixel reset     which leaves the next frame without a template, the safe
                                                                    outcome
D7    low       Interface 4.1 gives exact edge counts after the     Interface 4.1 states that each count is one edge longer   The second review's sweep of reset widths and
                fall and the release, but each starts at a          in that case                                              release phases (10 of 7,725 runs with a release on
                synchronizer, and a reset edge inside its setup                                                               a clock edge)
                window moves the count by one edge
D8    low       The read pointer's step to the write pointer        None in the RTL. The pixel side reads that pointer only   The second review's sweep with a full FIFO (14,434
                during a pixel reset changes up to five Gray bits   for ``s_axis_tready``, which the synchronized pixel       runs, ``s_axis_tready`` on time at the stated
                in one edge, against the one-bit rule of the        reset holds low past the jump's crossing. Specification   minimum width)
                pointer crossing                                    section 5 states this and its condition, the 4-cycle
                                                                    minimum of ``rst_pix_n``
D9    low       Integration notes 4.2 drop any frame with a beat    The notes give the exception and the rule for a beat      ``reset_pix_stray``'s first reset, which checks
                read or waiting, which also covers a frame whose    with ``s_axis_tuser`` high inside a stray packet          ``dropped`` = 0 in that case
                drop was already reported
====  ========  ==================================================  ========================================================  ==================================================

