..
   -------------------------------------------------------------------
   r01_first_synthesis.rst  First full-size synthesis and the lane count
   -------------------------------------------------------------------

========================================
R01 First synthesis and the lane count
========================================

1 Run
=====

The first synthesis of the complete RTL at 11 lanes (``make synth``,
4 threads, slow corner SS 0.63 V 100 C, LVT, RVT and SLVT cells, register
policy keep) took 16 s. The table below compares its size with the plan.

=======================  ==========  ==========
Item                     Plan        Synthesis
=======================  ==========  ==========
Cells (with 8 SRAMs)     56,000      66,129
Flops                    --          13,902
Clock gates              --          67
Standard-cell area       --          9,887 um2
SRAM area                --          11,008 um2
SLVT share               <= 28%      4.4%
=======================  ==========  ==========

A run with the units kept as modules gave the split below (cells).

===============  ======  ==========
Unit             Plan    Synthesis
===============  ======  ==========
Accumulator      25,300  22,163
Solver           5,000   11,797
Warp             7,000   9,144
Jacobian         6,000   8,668
Parallax         3,000   4,663
Output           1,000   4,411
Ingest           2,000   2,596
Frame store      2,000   2,603
Input FIFO       1,500   2,413
Sampler          3,000   2,377
Sequencer        500     1,083
===============  ======  ==========

2 Decision
==========

LANES is 11 or 15, whichever lies nearer 50,000 cells. Fifteen lanes add
four lanes of about 2,000 cells each (about 74,000 in all, estimated from
the per-lane figure and not synthesized), so LANES stays 11. The excess
over the plan lies in the solver (a 44-word store with its read
multiplexer), the output FIFO, and the multipliers of the warp, Jacobian
and parallax. It is recorded here and not removed, because the
specification's ceiling is 100,000 cells.

The worst path of that run at the slow corner, with ideal clocks and
no wires, ran from ``m_axis_tready`` into the output FIFO's read pointer
(-19.8 ps). The output was changed to keep the pointer's successor ready
in a register, which moved that path to +107 ps in the synthesis estimate.
