..
   -------------------------------------------------------------------
   r02_mutants.rst  Mutant survivors and the bench changes they caused
   -------------------------------------------------------------------

================================
R02 Mutants and bench survivors
================================

1 Runs
======

The sign-off mutants check (``--only mutants``, default draw) was run on
the RTL at 11 lanes before and after the bench changes below. The table
gives the result of each.

===========================  ==================  ==================
Draw                         Before              After
===========================  ==================  ==================
All modules (bar 26 of 30)   26 of 30            28 of 30
Control logic (bar 14/20)    16 of 20            17 of 20
Bench time, 11 runs          37.6 s              35.1 s
===========================  ==================  ==================

Coverage after the change was 100% of lines and 99.1% of branches.

The check was run again on the RTL of commit cca9b7c, before and after
the vector changes of section 4, each time as part of
``--only lock,design,bench,coverage,mutants``. The draw numbers the same
six survivors in both runs, and the table below gives the result.

===========================  ==================  ==================
Draw                         Before              After
===========================  ==================  ==================
All modules (bar 26 of 30)   27 of 30            27 of 30
Control logic (bar 14/20)    17 of 20 (+1 eq.)   17 of 20 (+1 eq.)
Lines covered                100%                100%
Branches covered             99.1% (538/543)     99.1% (538/543)
===========================  ==================  ==================

Mutant 102 (the sequencer's ``frame_start`` without its reset) is proved
equivalent by the check itself in both runs.

2 Survivors
===========

2.1 First pass
--------------

Two survivors now fail a run. Mutant 12 fires the accumulator's ready
pulse two cycles early. The sums stay correct, but each solve starts two
cycles early, so ``solve_cycles`` drops by 16. The bench now requires
``solve_cycles`` = 32 N + 11,559 for every frame with a template
(specification, section 6), which catches it in ``malformed``. Mutant 109
removes the ingest's discard state. The bench now follows a reset that cut
a pixel packet with the rest of that packet and two stray pixel beats,
which the ingest must discard, and the mutant then skips the next
configuration packet (``reset_core``, ``reset_pix``).

The six below survive. For each, the reason it changes no port under
legal input was worked out from the RTL and tried with probe runs. None
is a formal proof, because the tool's own proof did not finish in its
time.

====  ================================================  =============================================================
No.   Mutant                                            Reason it is not seen
====  ================================================  =============================================================
5     Output packing register bit inverted              The flip cancels when two packed heights are an even number of
                                                        cycles apart, and the credit rule keeps them 4 cycles apart at
                                                        11 lanes (768 of 768 cases in a backpressure probe)
15    Solver shifter's lead bit stuck at 0              Matters only for shifts of 26 or more, and the operand widths
                                                        limit the shift to 22
21    Solver scale register loses its reset             Overwritten during the reset or reloaded before its first use
96    Warp reciprocal valid loses its reset             A few stray reads after the reset, which nothing keeps before
                                                        the next pass starts thousands of cycles later
97    Sequencer LOAD state read as IDLE (no_template)   Takes the same value at both edges
103   Sequencer LOAD state read as IDLE (release)       Always 0 in both states
====  ================================================  =============================================================

A bench change first made mutant 19 survive (stray beats after every
reset joined a cut configuration packet into a full one). The stray beats
were then limited to cut pixel packets, and mutant 19 is caught again.

2.2 Second pass
---------------

Each survivor was read from the check's mutant list (``mutants.csv``) and
the netlist that it simulates, and then either given a proof with the
equivalence tool on the unit that holds it, or examined for an input that
shows it. The table below lists the exact change and the outcome. A
proof counts only with exit status 0. The check's own count is unchanged
by a proof of ours, because the check does not read it.

====  ========================================================  ======================================
No.   Exact change                                              Outcome
====  ========================================================  ======================================
5     ``u_egress.pack`` bit 42 (``pack[2][10]``) inverted at    Survivor, no input found, not proved
      the register output, hold path included
15    ``u_solver.u_shift.lead`` loses bit 0 after the search    Survivor, no input found, not proved
      has passed bit 5
21    ``u_solver.scale_result_write`` loses its reset           Survivor, proof undecided
96    ``u_warp.reciprocal_valid`` loses its reset               Survivor, not proved
97    ``no_template`` loads in IDLE in place of LOAD            Proved equivalent from reset
103   ``release_armed`` clears in IDLE in place of LOAD         Proved equivalent from reset
====  ========================================================  ======================================

**Mutant 5** (``rtl/rpu_egress.sv``, line 231). The output register
holds ``pack[2]`` with a feedback multiplexer, so the inverted output
makes the stored bit toggle in every cycle that it is held. The third
height of a beat is therefore read back correctly only when the fourth
follows it an even number of cycles later. At 11 lanes the pixels issue
4 cycles apart. The output credit moves by 4 heights for each output
beat, and in a probe of the ``stalls`` run it held the issue back for
19,882 cycles, always in front of a pixel whose column is a multiple of
4, so all 768 gaps between a third and a fourth height were 4 cycles.
That rule was observed, not proved. The bench cannot change LANES, and
no bench check that kills this mutant was found. A proof would need the
warp, the parallax unit and the output credit together, and was not
tried.

**Mutant 15** (``rtl/rpu_solver_shift.sv``, line 22). The leading-bit
search returns 4 in place of 5, 2 in place of 3, 0 in place of 1 and -2
in place of -1, which changes the shifter's saturation only for left
shifts of 26, 28, 30 or 32. In the scaling pass a mantissa with its
leading bit at 5 or below has exponent 0, so a term of A is shifted by
at most 22, and a term of b by at most 19 less its leading bit, since g
is at least that bit less e_i. In the update the shift is n_i = g - e_i - 4 - k
with k at least 4. A right-hand side sum is bounded by the weighted
Jacobian energy of its diagonal and by 3 x 2^14 per pixel where the
weighted term rounds to zero, which keeps g at or below about 30 and n_i
at or below 22. This is a hand bound, not a proof. The shifter alone
differs (value 32, shift 26), and a harness that bounds the sums was not
written.

**Mutant 21** (``rtl/rpu_solver.sv``, line 603). In the mutant the
register takes ``scale_write`` during a reset, so it is 0 from the
second reset cycle on. A reset that arrives in the first cycles of the
scaling pass then loads every store word with the scaling result in
place of the subtractor's value for one cycle, and that difference flows
through the read register and the shifter into the homography registers,
which are clocked during a reset. Every word is written again by the
next capture before it is read, and the homography is loaded by
``h_load`` before any unit reads it, so no port of the block shows the
difference. The proof on the solver harness (section 3) ended without an
answer twice, after 722 s with the synchronizer's shortest reset of 2
cycles and after 715 s with resets of at least 5 cycles. Both times the
tool found no relation between the two designs' registers, which differ
in the datapath for some cycles after a reset. The mutant stays a
survivor.

**Mutant 96** (``rtl/rpu_warp.sv``, line 305). The 9-stage valid
pipeline of the reciprocal keeps its bits through a core reset, which
lasts at least 5 clk_core cycles at the units, so up to two issue bits
of an interrupted pass leave it after the reset as stray late steps.
They advance the warp's late row and column counters and the numerator
accumulators, which ``pass_start`` reloads, and raise ``read_valid`` and
``side_valid`` for a few cycles. In the RTL the accumulator takes terms
only while ``accumulate_enable`` (solving) is set, the parallax unit's
clock runs only in the final pass, and the sequencer's release and the
output credit count reads only with ``pass_final``, all cleared by the
reset. The reads reach the frame store as idle reads. The ``reset_core``
run resets four times in mid-traffic and passes. The warp alone differs
at its ports after a reset, and a harness with every consumer was not
built, so this is not proved.

**Mutant 97** (``rtl/rpu_sequencer.sv``, line 217). ``cfg_no_template``
changes only in the cycle in which a frame completes and
``frame_pending`` rises, and the ingest completes no frame while one is
pending, so its value in the last IDLE cycle equals its value in LOAD.
Outside HLOAD and LEADING the flag is seen only where the output unit
captures it at ``send_leading``. Proved equivalent.

**Mutant 103** (``rtl/rpu_sequencer.sv``, line 244). ``release_armed``
is set only in the final pass and is cleared by the pass's last read,
which always comes before its last height, so it is already 0 in IDLE
and LOAD. Proved equivalent.

3 Proofs
========

A proof compares a harness around the unit with the same harness around
a mutated copy of the unit, written into the build folder by a one-line
substitution of the RTL text. The harnesses are in
``tb/rpu_proof_units.sv``. The mutated copy is synthesized, proved equal
to its own RTL, and then proved equal to the unmutated RTL from a reset
of 4 clock cycles with free registers. Both proofs must end with exit
status 0. The assumptions of each harness are listed in the table below.
Every other input is free in every cycle.

=====================  ==============================================================
Harness                Assumption, as the RTL around the unit gives it
=====================  ==============================================================
Both                   ``rst`` comes from the core reset synchronizer, with
                       ``scan_mode`` and ``scan_en`` at 0
rpu_proof_sequencer    ``frame_pending`` and ``cfg_no_template`` follow the ingest's
                       frame handshake, and no frame completes while one is pending
rpu_proof_sequencer    The last height of the final pass comes after its last issue
                       and its last read, never in the same cycle as either
rpu_proof_sequencer    The leading packet's status is seen as the output unit
                       captures it at ``send_leading``
rpu_proof_solver       The port reset is held low for at least 4 cycles, so ``rst``
                       lasts at least 5 cycles
rpu_proof_solver       ``h_load`` opens the solver's clock gate, and the homography
                       is seen only after an ``h_load`` that follows the last reset
=====================  ==============================================================

The first solver harness had neither the clock gate rule nor the
homography rule, and its proofs ended as not equivalent on homography
values that the block never shows: datapath values taken during a reset,
and an ``h_load`` with the clock gate closed. Both rules were added for
that reason. The references hold the x defaults of the case statements,
which are compared as don't-care, as in the project's netlist check.

The proofs are repeated from the repository root with the commands
below, where the make targets come from ``tools/proofs.mk``::

   make mutant-proofs            # mutants 97 and 103, about 10 s each
   make mutant-proof-control     # each control must end as not equivalent
   tools/mutant_proof.sh 21 build/rpu/mutant_proofs/21   # ends without an answer

Two controls show that a proof fails where a port sees the change. Mutant
21 on the bare solver, whose ``rst`` is free after the first reset, and
an inverted ``no_template`` load in the sequencer harness both end as not
equivalent (exit 1), in about a minute and about 10 s.

4 Bench time
============

The bench's total simulation time was cut by generating the vectors of
``reset_core``, ``reset_pix``, ``reset_pix_late``, ``edges``, ``flat``
and ``dropped`` on a 32 x 16 ROI in place of 64 x 16, which halves the
pixel part of each solving pass. No run, frame or check was removed, and the
workload, stalls, malformed, small, origin and projective vectors are
unchanged. ``reset_pix`` cuts the third frame at half its pixel packet,
and ``dropped`` keeps 25 of 32 of it, as before. The table below gives
the simulated time of each changed run.

==============  ========================  ==============  ==============
Run             ROI                       Before          After
==============  ========================  ==============  ==============
reset_core      64 x 16 to 32 x 16        292 us          185 us
reset_pix       64 x 16 to 32 x 16        481 us          301 us
edges           64 x 16 to 32 x 16        346 us          249 us
flat            64 x 16 to 32 x 16        108 us          67 us
dropped         64 x 16 to 32 x 16        110 us          68 us
All 11 runs                               3,538 us        3,072 us
==============  ========================  ==============  ==============

The sign-off command's figure ``rtl_simulation_s`` is the sum of the
simulator's CPU seconds over the runs. It is given in the table below,
with a measurement of the same binary on both vector sets, run by run in
alternation, so that both saw the same machine load.

=============================================  ==========  ==========
Measurement                                    Before      After
=============================================  ==========  ==========
Sign-off report, mutants run                   34.8 s      34.0 s
Sign-off report, bench run                     --          33.2 s
Same binary, alternating runs (CPU seconds)    36.6 s      31.6 s
=============================================  ==========  ==========

The two sign-off runs after the change were made while other jobs loaded
the machine (load average about 17), which raised the CPU time of
the unchanged runs by 10 to 40% (workload 11.1 s before, 12.9 s after).
The alternating measurement shows the cut at equal load to be 14%, which
gives about 30 s at the load of the first run. The 40 s guidance is met
in every run, but the margin depends on the machine's load.

5 Not done
==========

Mutants 5, 15, 21 and 96 survive with the reasons of section 2.2. None
of them can be killed by a legal input according to the analysis, and
none is formally proved. The harnesses and the bounds of mutants 5, 15
and 96 were not written. The proof of mutant 21 is set up
(``tools/mutant_proof.sh 21``) but ends without an answer. The sign-off
check does not read the project's proofs, so its count stays at 27 of 30
and 17 of 20. The bench time after the change was not measured by the
sign-off command on a quiet machine.
