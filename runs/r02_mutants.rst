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

2 Survivors
===========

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

====  ==============================================  =============================================================
No.   Mutant                                          Reason it is not seen
====  ==============================================  =============================================================
5     Output packing register bit inverted            The flip cancels when two packed heights are an even number of
                                                      cycles apart, and the credit rule keeps them 4 cycles apart at
                                                      11 lanes (768 of 768 cases in a backpressure probe)
15    Solver shifter's lead bit stuck at 0            Matters only for shifts of 26 or more, and the operand widths
                                                      limit the shift to 22
21    Solver scale register loses its reset           Overwritten during the reset or reloaded before its first use
96    Warp reciprocal valid loses its reset           A few stray reads after the reset, which nothing keeps before
                                                      the next pass starts thousands of cycles later
97    Sequencer LOAD state read as IDLE (no_template) Takes the same value at both edges
103   Sequencer LOAD state read as IDLE (release)     Always 0 in both states
====  ==============================================  =============================================================

A bench change first made mutant 19 survive (stray beats after every
reset joined a cut configuration packet into a full one). The stray beats
were then limited to cut pixel packets, and mutant 19 is caught again.
