..
   -------------------------------------------------------------------
   specification.rst  Licancabur-RPU design specification
   -------------------------------------------------------------------

======================================
Licancabur-RPU design specification
======================================

1 Design
========

Licancabur-RPU (block ``rpu``) estimates the homography of the road plane
between two consecutive frames of a 256 x 64, 8-bit road region of
interest (ROI), and then reports, for each template pixel, the residual
parallax along the line from the focus of expansion (FOE), scaled to a
height over the road. The previous frame is the template and the current
frame is warped onto it. The estimate comes from eight Gauss-Newton
iterations of direct image alignment, started from the ego-motion
prediction that arrives with the frame. The homography has eight free
elements (h33 = 1), so each iteration accumulates the 36 upper-triangle
terms and 8 right-hand-side terms of an 8 x 8 normal-equation system and
solves it.

The block is one flat ASAP7 design with eight 256 x 128 SRAM macros, timed
at 943 ps (1.06 GHz) on ``clk_core`` and 2,500 ps on ``clk_pix``. A faster
grade of the same RTL, ``rpu-1150``, runs ``clk_core`` at 870 ps
(1.15 GHz) in the same outline and on the same pins (section 10). The
ports, packet formats and reset behaviour are given in the interface
specification. This document gives the units, the arithmetic, the
memories, the clocks and the physical plan.

2 Units
=======

2.1 Hierarchy
-------------

The units below form the RTL hierarchy, one module per file.

=======================  =========================  ==========  =================================================
Unit                     Module                     Clock       Function
=======================  =========================  ==========  =================================================
Input FIFO               ``rpu_input_fifo``         both        16 x 34-bit asynchronous FIFO, Gray pointers
Stream ingest            ``rpu_ingest``             clk_core    Packet parser, frame registers, word assembly, SRAM writes
Frame store              ``rpu_frame_store``        clk_core    Bank and set mapping, roles, eight ``rpu_sram``
Bank select              ``rpu_bank_select``        clk_core    Role select and 16:1 pixel select in the read cycle
Warp generator           ``rpu_warp``               clk_core    Projective numerators, denominator, warped address
Reciprocal               ``rpu_reciprocal``         clk_core    Pipelined restoring division
Bilinear sampler         ``rpu_sampler``            clk_core    Corner permutation, value and gradients
Residual and Jacobian    ``rpu_jacobian``           clk_core    Residual, robust weight, J and weighted J
Accumulator              ``rpu_accumulator``        clk_core    LANES lanes, sum drain chain
Accumulator lane         ``rpu_accumulator_lane``   clk_core    One multiplier and I phase accumulators
Solver                   ``rpu_solver``             clk_core    Fixed-time LDL^T solve and homography update
Solver shifter           ``rpu_solver_shift``       --          Saturating power-of-two scale of a word
Parallax                 ``rpu_parallax``           clk_core    Height along the FOE line
Output                   ``rpu_egress``             clk_core    Leading packet, height beats, output FIFO
Sequencer                ``rpu_sequencer``          clk_core    Frame, pass and solve schedule, roles, clock enables
Clock gate               ``rpu_clock_gate``         any         ICG cell wrapper
Synchronizer             ``rpu_sync``               any         Two-flop synchronizer
Reset synchronizer       ``rpu_reset_sync``         any         Asynchronous assert, synchronous release
SRAM                     ``rpu_sram``               clk_core    fakeram_256x128 wrapper
=======================  =========================  ==========  =================================================

``rpu_pkg`` holds the parameter LANES (default 11, accepted 9 to 15) and
the shared constants. The pixel interval is I = ceil(44 / LANES).

The plan sized the block at 56,000 cells after synthesis and 62,000 after
layout. The design at 11 lanes is larger, as the table below gives from
the closing run (R23); the split by unit is that of the first synthesis
with the units kept as modules (runs record R01). The solver's 44-word
store with its read multiplexer, the output FIFO and the multipliers of
the warp, Jacobian and parallax units account for the excess.

=============================  ==========  ==========
Size                           Plan        Measured
=============================  ==========  ==========
Cells after synthesis          56,000      66,705
Registers                      --          13,903
Clock gates                    --          67
Standard cells after layout    62,000      78,124
Accumulator (11 lanes)         25,300      22,163
Solver                         5,000       11,797
Warp generator                 7,000       9,144
Jacobian stage                 6,000       8,668
Parallax                       3,000       4,663
Output                         1,000       4,411
=============================  ==========  ==========

2.2 Pixel pipeline
------------------

A pass visits every template pixel in raster order and issues one pixel
every I cycles. For each pixel the warp generator forms the warped
coordinate and the four bank addresses, the frame store reads the 2 x 2
neighbourhood of the current frame and the template pixel in one SRAM
cycle, the sampler interpolates the value and both gradients, and the
Jacobian stage forms the residual, the robust weight and the vectors J and
wJ. These leave on one registered operand bus to the accumulator lanes in
a solving pass, and to the parallax unit in the final pass. Every unit is
registered at its boundary, and no stage stalls in a solving pass.

2.3 Accumulation and solve
--------------------------

Term k (0 to 43) is computed by lane k mod LANES in phase k div LANES of
each pixel interval. Terms 0 to 35 are the upper triangle of A in row
order (i = 0: j = 0 to 7, then i = 1: j = 1 to 7, and so on) and terms 36
to 43 are b0 to b7. After the last pixel of a pass has drained, the 44
sums leave the lanes through a shift chain into the solver, which computes
the update and writes the new homography back to the warp generator.

3 Arithmetic
============

Every value below is an integer. ``a >>> n`` is an arithmetic shift right,
which rounds toward minus infinity, and every format is exact unless a
saturation is named. The model (``model/``) and the RTL follow these
definitions bit for bit.

3.1 Coordinates and scale
-------------------------

For a W x H ROI, W/2 and H/2 are taken as W >> 1 and H >> 1, and S = 2^k is the smallest power of two that is at least
W/2, so k is 4 for W = 32, 5 for W up to 64, 6 for W up to 128 and 7
above. A template pixel (u, v) has the normalized coordinates, in Q.7,

   xq = (u - W/2) << (7 - k),   yq = (v - H/2) << (7 - k)

so abs(xq) <= 128 and abs(yq) <= 256. The origin offsets are
dox = roi_x(template) - roi_x(current) and doy likewise, both within
-63 to 63 when a template exists.

3.2 Warp
--------

With the homography elements h in Q3.20 (24 bits):

   Nx = h11 xq + h12 yq + (h13 << 7)          Q.27
   Ny = h21 xq + h22 yq + (h23 << 7)          Q.27
   Dd = h31 xq + h32 yq + (1 << 27)           Q.27
   Nxq = Nx >>> 11,  Nyq = Ny >>> 11,  Dq = Dd >>> 11      Q.16

Nxq and Nyq fit 24 signed bits. The pixel is outside the denominator range
unless 32,768 <= Dq < 131,072 (0.5 <= D < 2). Inside it:

   R  = floor(2^32 / Dq)                       UQ2.16, 18 bits
   Xp = Nxq R,  Yp = Nyq R                     Q.32
   Uq = (Xp >>> (28 - k)) + ((W/2 + dox) << 4) Q.4 current ROI column
   Vq = (Yp >>> (28 - k)) + ((H/2 + doy) << 4) Q.4 current ROI row
   x0 = Uq >>> 4,  fx = Uq mod 16,  y0 = Vq >>> 4,  fy = Vq mod 16

A pixel is valid when it is inside the denominator range and
0 <= x0 <= W - 2 and 0 <= y0 <= H - 2, so no neighbour is read across the
ROI edge, through a wrapped address, or from a word the ingest never
wrote. The warp also passes on, in Q.12 and 16 signed bits:

   xr = (xq R) >>> 11,  yr = (yq R) >>> 11,  rr = R >>> 4
   xp = Xp >>> 20,      yp = Yp >>> 20

For a pixel outside the denominator range these values are don't-care.

3.3 Sampler
-----------

The corners P00 = I(x0, y0), P10 = I(x0+1, y0), P01 = I(x0, y0+1) and
P11 = I(x0+1, y0+1) come from the current frame and T = template(u, v)
from the template. With a = 16 - fx and c = 16 - fy:

   top = P00 a + P10 fx,   bottom = P01 a + P11 fx
   Iw  = top c + bottom fy                               UQ8.8
   gx  = (P10 - P00) c + (P11 - P01) fy                  Q9.4
   gy  = (P01 - P00) a + (P11 - P10) fx                  Q9.4
   r   = Iw - (T << 8)                                   Q8.8, 17 bits

3.4 Jacobian and robust weight
------------------------------

The Jacobian terms are 17-bit signed Q13.3 operands. ``sat`` clamps to
-65,536 to 65,535 and, for a valid pixel, sets ``jacobian_sat``.

   J0 = sat((gx xr) >>> 13)   J1 = sat((gx yr) >>> 13)   J2 = sat((gx rr) >>> 13)
   J3 = sat((gy xr) >>> 13)   J4 = sat((gy yr) >>> 13)   J5 = sat((gy rr) >>> 13)
   q  = (gx xp + gy yp) >>> 8                                        Q.8
   J6 = sat((-(q xr)) >>> 17) J7 = sat((-(q yr)) >>> 17)

The operand width follows from the bound abs(gx), abs(gy) <= 255 grey levels per
pixel, abs(x) <= 1, abs(y) <= 2 and 1/D <= 2. The affine terms stay within
255 max(1, abs(x), abs(y)) / D <= 1,020 grey levels, far inside the format's
8,192. The projective terms reach 255 (abs(x') + abs(y')) max(abs(x), abs(y)) / D,
which stays inside the format while abs(x') + abs(y') <= 8. Valid pixels of a
32 x 64 ROI with an origin offset near 63 pixels reach abs(x') + abs(y') = 10.9,
so the largest accepted warps saturate, and ``jacobian_sat`` reports it.
The residual operand wr is r itself (Q8.8), which fits the same 17 bits.

The weight w is 2^-s with s from the residual and the threshold t
(``threshold``, UQ8.8, compared with r in the same units):

=======================  ====
Condition                s
=======================  ====
t = 0                    0
abs(r) <= t              0
t < abs(r) <= 2t         1
2t < abs(r) <= 4t        2
abs(r) > 4t, or invalid  weight 0
=======================  ====

   wJi = Ji >>> s,   wr = r >>> s          (0 where the weight is 0)

3.5 Accumulation
----------------

For each pass, over every pixel, the sums below are exact in 50-bit two's
complement, which holds 16,384 full-scale products without overflow.

   A_ij = sum Ji wJj  (0 <= i <= j <= 7),     b_i = sum Ji wr

An invalid pixel adds 0 to every sum.

3.6 Update target
-----------------

J carries 3 fraction bits and r 8, and J is measured per pixel of
gradient while the homography is normalized by S. The Gauss-Newton update
in Q3.20 is therefore, as a real number,

   delta = -2^(15 - k) A^-1 b

and the solver computes it in fixed point as section 3.8 defines. Each
element is then added to h with saturation to 24 bits, which sets
``update_sat``.

3.7 Parallax
------------

In the final pass, with the last solved homography, each template pixel
(u, v) gives

   du = (u << 4) - foe_x,   dv = (v << 4) - foe_y          Q.4
   ge = gx du + gy dv                                       Q.8
   height = trunc(r camera_h / ge)                          mm

where trunc rounds toward zero and the result saturates to -32,767 to
32,767. A point above the road plane gives a negative height while the
camera moves forward. The height is invalid (0x8000) when the pixel is
invalid, or when abs(ge) < 65,536 (a change of less than 256 grey levels
along the full line from the FOE to the pixel, which includes the FOE
itself and plain or FOE-aligned texture).

3.8 Solver
----------

The solver turns the 44 sums of section 3.5 into the update of section
3.6. It stores each sum in a short floating form, scales every variable by
a power of two so that the diagonal of A lies in [1, 4), scales the
right-hand side by one further power of two, eliminates the symmetric
system in its upper triangle with b carried as a ninth column, and
substitutes back. The upper triangle of A is taken as the symmetric
matrix, because the rounding of wJ leaves A very slightly asymmetric.

Two helper functions are used. For an integer v, nb(v) is v when v >= 0
and -v - 1 when v < 0, and lead(v) is the bit index of the most
significant 1 of a non-negative v, or -1 when v = 0. ``sat32`` clamps to
-2^31 to 2^31 - 1, and ``sat24`` clamps to -2^23 to 2^23 - 1. A product
with 2^n for a negative n is the shift ``>>> -n``. The working word is
32-bit two's complement with 22 fraction bits (Q9.22), so 2^22 stands
for 1.

Each sum s of term t (section 2.3) is captured as an exponent and a
27-bit mantissa:

   x_t = max(0, lead(nb(s)) - 25)            0 to 23
   c_t = s >>> x_t                           27 bits signed

Below, (c, x) of term A_ij is written (cA_ij, xA_ij) and that of b_i is
written (cb_i, xb_i). The scaling uses the leading bit of each diagonal
sum and of each right-hand side sum, taken from the full 50-bit value:

   e_i  = max(lead(nb(A_ii)), 0) >> 1                         0 to 24
   g    = max over i of (lead(nb(b_i)) - e_i)                 -25 to 48
   a_ij = sat32(cA_ij 2^(xA_ij + 22 - e_i - e_j))             i < j <= 7
   w_i  = sat32(cA_ii 2^(xA_ii + 22 - 2 e_i))
   a_ii = w_i + (w_i >>> 7)
   a_i8 = sat32(cb_i 2^(xb_i + 19 - e_i - g))

A non-zero diagonal scales into [2^22, 2^24), and a zero diagonal stays
0. The term w_i >>> 7 is the diagonal load. It raises every pivot of a
positive semidefinite system to at least 2^-7 of its scaled diagonal and
damps the step along directions that the image hardly constrains. The
right-hand side is scaled so that its largest element is at most 2^20
(one quarter), which leaves room for the growth of the solution.

The elimination runs for p = 0 to 7 in order. Within one step p only rows
below p change, and each update reads row p, so the updates of a step may
be made in any order::

   d_p = a_pp when a_pp >= 2^14, else 2^14
   r_p = floor(2^44 / d_p)                                    2^13 to 2^30
   for i = p+1 to 7:
      t_i  = sat32((a_pi r_p) >>> 22)
      a_ij = sat32(a_ij - ((t_i a_pj) >>> 22))                for j = i to 8

A pivot a_pp below 2^14 (2^-8) is raised to that floor and sets
``solve_floor``. With the load, this happens only when a parameter is not
observed at all (a zero diagonal, as for a flat image or a pass without
valid pixels) or when rounding has made the system indefinite. Back
substitution then runs for i = 7 down to 0:

   q_i = sum over j = i+1 to 7 of ((a_ij x_j) >>> 22)         44 bits signed, exact
   x_i = sat32((sat32(a_i8 - q_i) r_i) >>> 22)

The update of each homography element (order h11 h12 h13 h21 h22 h23 h31
h32) undoes the scaling, with k from section 3.1:

   n_i     = g - e_i - 4 - k                                  -60 to 40
   delta_i = sat24((-x_i) 2^(n_i))
   h_i     = sat24(h_i + delta_i)

``update_sat`` is set when either ``sat24`` of an element clamps. Because
a_ij = A_ij 2^(22 - e_i - e_j) and a_i8 = b_i 2^(19 - e_i - g), the
solution is x_i = 2^(e_i + 19 - g) (A^-1 b)_i, and -x_i 2^(n_i) equals the
target -2^(15 - k) (A^-1 b)_i of section 3.6 apart from the diagonal load
and the rounding. For A = 0 and b = 0 every pivot is raised to the floor,
x = 0, h is unchanged and ``solve_floor`` is set.

The words of the solver have the widths below.

===================  =====  ===========  ==========================================
Word                 Bits   Format       Range
===================  =====  ===========  ==========================================
s (sum)              50     integer      signed
c_t                  27     integer      signed
x_t                  5      unsigned     0 to 23
e_i                  5      unsigned     0 to 24
g                    7      integer      -25 to 48
a_ij, t_i, x_i       32     Q9.22        sat32
d_p                  32     Q9.22        2^14 to 2^31 - 1
r_p                  31     UQ9.22       2^13 to 2^30
product              64     Q18.44       exact
q_i                  44     Q21.22       exact
n_i                  8      integer      -60 to 40
delta_i, h_i         24     Q3.20        sat24
===================  =====  ===========  ==========================================

The solver starts in the cycle after the 44th sum and runs the same
schedule for every solve, whatever the data. If the first sum is
presented in cycle c, the eight elements are written in order in cycles
c + 1,392 to c + 1,399, and ``solve_done`` pulses in cycle c + 1,400 with
the whole new homography at the output. The status bits
``update_sat`` and ``solve_floor`` stay set until the next frame's
prediction is loaded.

4 Memories
==========

The frame store holds two sets, A and B, of four banks each, one bank per
(row parity, column parity). Each bank is a ``fakeram_256x128`` (256 words
of 16 pixels). Pixel (x, y) of a ROI lies in bank {y[0], x[0]} at word
{y[5:1], x[7:5]} and pixel position x[4:1], with pixel position p in bits
8p+7 : 8p of the word. A 2 x 2 neighbourhood touches each bank of a set
once, so one read of the four current banks gives it. The bank address for
the +1 neighbours is formed in the warp stage before the address register.

The ingest writes whole words from two assembly registers (even and odd
columns) and flushes a partial word at the end of each row, because the
macros have no write mask. The set that the ingest fills becomes the
current frame at the frame boundary, and the other set holds the template.
The roles swap after each complete frame and not after a dropped one. The
set origin (``roi_x``, ``roi_y``) and size are kept with each set.

Each ``rpu_bank_select`` serves one parity, sits in the channel between the
A and B macros of that parity, selects the current and the template word
by role and then the pixel by x[4:1], and registers both pixels in the SRAM
read cycle. The corner permutation by the parity of (x0, y0) is done in
the next cycle in the sampler. The kit's behavioural model of the macro ORs
writes into the old word, so the project simulates its own model
(``tb/fakeram_256x128_model.sv``) with the same ports.

5 Clocks, resets and modes
==========================

The two clocks are asynchronous to each other and enter on the south edge.

==========  ==================  ============  =============  ==================================
Clock       func period         shift period  Uncertainty    Domain
==========  ==================  ============  =============  ==================================
clk_core    943 ps (a)          10 ns         28 / 8 ps      Everything after the FIFO read side
clk_pix     2,500 ps or longer  10 ns         75 / 8 ps      Input register and FIFO write side
==========  ==================  ============  =============  ==================================

(a) 870 ps in the grade ``rpu-1150``.

The modes are ``func`` and ``shift``. In ``func`` the scan controls are
held at 0 by case analysis. In ``shift`` both clocks run at 100 MHz,
``scan_mode`` is held at 1 and ``scan_en`` is a timed input.

Each domain's reset is asserted asynchronously and released through
``rpu_reset_sync``. Other flops use a synchronous reset, and datapath
registers have none. Every clock gate's enable is ORed with its domain's
synchronized reset, so gated flops see the reset. ``s_axis_tready`` and
``m_axis_tvalid`` come from non-scan flops with an asynchronous clear
from each reset port behind them. A reset of either domain empties the
input FIFO on both sides through synchronized copies of the other
domain's reset. The pixel reset's copy in the core domain
(``u_reset_copy_core``) feeds a two-flop synchronizer of clk_core
(``u_pix_reset_sync``), and the ingest and the FIFO's read side take the
pixel reset from its output alone, so no core register but the
synchronizer's first flop samples the copy's asynchronous assertion. A
pixel reset leaves the FIFO's write pointer as it is. While it lasts the
read pointer follows the synchronized write pointer, so every beat
accepted before the reset is discarded as it crosses, and the ingest
sees each such beat with ``s_axis_tuser`` high (``config_waiting``) and
counts its frame as in flight. The ingest reports at most one drop for
each pixel reset. The read pointer's step to the write pointer changes
several of its Gray bits at once. The pixel side reads that pointer only
for ``s_axis_tready``, which the synchronized pixel reset holds low, and
the jump has crossed well before the release because ``rst_pix_n`` is
held for at least 4 clk_pix cycles.

The functional crossings are the FIFO pointers (Gray code, two-flop
``rpu_sync``), the FIFO words (read only behind the synchronized write
pointer) and the reset copies. Full scan uses eight chains: chain 0 holds
the clk_pix flops and chains 1 to 7 the clk_core flops, balanced within
10% of each other. Reset synchronizer flops stay out of the chains and
``scan_mode`` bypasses them.

6 Schedule and latency
======================

Every unit after the input crossing runs a fixed schedule with no
data-dependent step. After the last pixel beat of a frame is read from the
FIFO, the sequencer runs eight solving passes, each followed by the sum
transfer and a solve of fixed length, then sends the leading packet and
runs the final pass. The budget below is for a full ROI at 11 lanes.

================================================  ==========
Item                                              Cycles
================================================  ==========
Input crossing and last word write                12
8 passes of 16,384 pixels at 4 cycles             524,288
9 pipeline fills and drains at 64                 576
8 sum transfers (44) and solves (at most 2,000)   16,352
Leading packet and first 4 heights                100
Total, against the 560,000 limit                  541,328
================================================  ==========

The RTL realizes this schedule with the constants below, for N = W x H
pixels and I = ceil(44 / LANES). A pass takes I (N - 1) + A cycles from its
start to the last accumulation, the drain and solve take S cycles, and the
final pass delivers its first height E cycles after its start.

====================================  =======================================
Quantity                              Value at 11 lanes
====================================  =======================================
A, pass fill and drain                45 (44 at 15 lanes)
S, sum transfer and solve             1,401
E, final pass to first height         54
``solve_cycles``                      8 (I (N - 1) + A + S + 2) + 7 = 32 N + 11,559
Core latency                          ``solve_cycles`` + E + 3 I = 32 N + 11,625
Core latency, 256 x 64                535,913
====================================  =======================================

The bench holds ``solve_cycles`` to this formula for every frame with a
template whose processing starts as its last pixel beat is read.

7 Floorplan
===========

7.1 Outline
-----------

The outline is 2:1 with its long side west to east, in the direction of
the data flow. The core is sized so that standard cells, taps and macros
fill 52% of it after synthesis, with a margin of 2.16 um (eight rows) to
the die edge. The die is snapped to 2.16 um in y, for whole rows and M4
pin tracks, and to 0.432 um in x, for whole sites and M5 tracks. The
netlist at 11 lanes (66,705 cells) gives a die of 293.76 x 146.88 um
(43,147 um2) and a core of 289.44 x 142.56 um (41,263 um2), filled to
51.6% at the start. From release 1.3 on, both designs take this die and
core as fixed numbers, and the spare cells of section 11 bring the
starting utilization to 51.9% (52.2% in the grade, whose netlist starts
at 51.9%).

7.2 Macro row and channels
--------------------------

The eight macros (16.72 x 84.0 um each) stand in one row along the north
edge, unrotated (R0, and MY for the mirrored one), because their M4 power
stripes and pins lose pin access and grid straps when turned. The row's
foot lies on the 2.16 um grid at y = 60.48 um, so its top (144.48 um)
stays inside the core. They form four facing pairs, the A and B bank of
one parity with their pin edges across a channel. The channel is 14.04 um
wide, because rows narrower than 14 um beside a macro get no taps, and
14.04 um keeps the pins of both macros on M5 tracks. The pairs abut back
to back, 0.088 um apart, the least gap that keeps the tracks and the
spacing of the macros' M4 obstructions. The row is then
190.18 um long (eight macros, four channels and three gaps) and runs from x = 51.75
to 241.94 um. Read-data pins are at the south end of each macro, next to
the logic, and address, clock and enables at the north end. The four
``rpu_bank_select`` instances are placed in the channels beside the
read-data pins, with room for the hold buffers of the SRAM inputs.

7.3 Unit placement
------------------

The units' registers are held in regions, and their logic is placed
freely around them. Each region box is shrunk about the centre of its zone
until the registers, with their padding, fill 45% of it. The sampler and
Jacobian region keeps the full length of its band and is shrunk in height
only. Shrunk in both directions, its west and east edges crossed the band
at x = 102.6 and 193 um, where the lanes' wiring passes under it, and five
of the six gcell edges over capacity in run R14 lay on them. The table
below gives the zones, from west to east.

=================================  ================================================
Units                              Zone
=================================  ================================================
Warp generator                     South-west corner, under the input FIFO
Input FIFO and ingest              West strip, centred on the input pins
Accumulator lanes 0 to 10          Band under the macro row, south half, one
                                   17.5 um column each from x = 51.75 to 243.9 um
Sampler and Jacobian stage         Band under the macro row, north half
Solver                             East strip, south half
Parallax unit and output           East strip, north half
Bank selects                       Each channel, beside the read-data pins
=================================  ================================================

The accumulator lanes form a linear array along the south edge, fed by
one registered operand bus from the Jacobian stage above them and drained
at the east end into the solver. The lanes take the whole length of the
macro row because each lane's logic needs about that width: with 14 um
columns and the warp between them and the west strip, their logic spread
up to 70 um west of their registers and overflowed the horizontal layers
there (run R07, runs record R08). The warp then lies 240 um from the
solver, whose homography registers feed the warp's accumulators in one
cycle; that path is the worst of the block at the slow corner.

7.4 Pins
--------

The pins are placed by edge as the table below gives, on M4 on the west
and east edges and M5 on the south edge, 0.864 um apart.

=========================================================  =====
Pins                                                       Edge
=========================================================  =====
``s_axis_*``                                               west
``m_axis_*``                                               east
``clk_core``, ``clk_pix``, ``rst_*``, ``scan_*``           south
=========================================================  =====

Up to release 1.2, ``rpu`` moved each clock pin after the first global
placement to the south edge under the centre of its domain's registers,
and each scan pin under the end of its chain after the stitch. The pin
positions of release 1.1 are part of the interface from then on:
``flow/rpu/pins.txt`` lists them, written by ``scripts/pin_list.py`` from
that release's final layout. The grade has placed its pins from the list
since release 1.2, and both designs do from release 1.3 on, because the
spare cells move the placement and the chains that the earlier procedure
followed. ``make check-pins`` compares the final pins of either design
with the list. The integration notes give every pin's position.

7.5 Power grid
--------------

The grid uses M1 and M2 followpin rails (0.018 um), M5 straps, and M8 and
M9 straps as the block's supply pins. The table below gives the straps.

=====  ==========  ========  =========  ==========================================
Layer  Direction   Width     Pitch      Placement
=====  ==========  ========  =========  ==========================================
M5     vertical    0.12 um   5.12 um    Between reserved M7 tracks
M8     horizontal  1.2 um    5.12 um    Between reserved M6 tracks
M9     vertical    1.6 um    20.48 um   Block supply pins
=====  ==========  ========  =========  ==========================================

VDD and VSS straps alternate at half the pitch, so each rail meets a
strap of its net every 5.12 um and carries its current no more than
2.56 um. The straps' position repeats with
the reserved tracks, so the pitch is the requested one rounded up to the
period at which a strap falls between two reserved tracks. The M5 to M8
via stacks are single cuts whose M6 and M7 pads keep their spacing from
the reserved tracks. The macros connect from their M4 stripes to M5. The
block holds the whole 2% drop budget per rail. The largest drop measured
at sign-off is 1.16% on VSS (run R23). It is an estimate, because each
SRAM is counted at 3 mW from a typical-only view.

7.6 Routing layers
------------------

Signals route on M2 to M7. Clock nets from the root to the inputs of the
last buffer level (the trunk) are held to M5 to M7 in global routing and
are routed first in detailed routing, so that no signal wire pushes them
lower. M8 and M9 carry only power.

Global routing holds back a share of each layer's tracks for the wiring
inside one gcell (0.57 um), which it does not route. The rails, straps,
via stacks and reserved tracks are blockages, which global routing
already removes from its count. The share was measured on a routed layout
(run R07) by ``scripts/local_wiring.py``: segments shorter than a gcell,
plus one track pitch for each end, against the layer's tracks in 10 um
tiles of the standard-cell area. The adjustment takes the 95th-percentile
tile, as the table below gives.

=====  ===========  ===========  ==========
Layer  Mean share   P95 share    Adjustment
=====  ===========  ===========  ==========
M2     0.062        0.119        0.12
M3     0.063        0.123        0.12
M4     0.020        0.044        0.05
M5     0.016        0.046        0.05
M6     0.006        0.017        0.02
M7     0.005        0.015        0.02
=====  ===========  ===========  ==========

7.7 Manufacturability rules
---------------------------

The manufacturability rules are derived by a script from the kit's LEF,
Liberty and track definitions at build time: clock nets from the root to
the inputs of the last buffer level on M5 to M7 outside pin access, one
site of placement padding on each side of flops, clock gates and cells
with four or more inputs in every legalization, and routing blockages on
every fifth M6 and M7 track counted from the die origin. Padding counts as
kept when the neighbouring site holds nothing or filler. The rule report
checks all three on the final database.

7.8 Clock trees
---------------

Each clock has one tree of BUFx4, BUFx8 and BUFx12f buffers below a
BUFx24 root, with leaf clusters of up to 24 sinks. The tree builder's
skew bound is 60 ps, which leaves 20 ps of the 80 ps skew target for the
difference between the flow's parasitics and the extracted ones. A bound
of 30 ps cost 96 ps of setup slack after routing (run R11). The SRAM clock pins leave the tree while it is built and
then hang, each through a BUFx8 of its own at the pin, on the net that
feeds the nearest ungated leaf buffer, so that the macros are clocked with
the registers and not on a tree of their own. Repair keeps 20% of the
slew limit in hand. Hold is repaired to zero slack with the 8 ps hold
uncertainty in, and the repair pads endpoints that meet hold narrowly.
Up to run R15 the margin was written as 0.010 and read in ps, the
constraints' unit, so those runs had no margin either. A 10 ps margin at
every stage cost 123 ps of setup before detailed routing, and 6 or 10 ps
on the scan-in pins alone gave the ECO 179 to 540 buffers, more than it
could legalize beside the padded cells (runs R16 to R21).

8 Budgets
=========

The slow-corner budget on clk_core is 943 ps less 28 ps of uncertainty,
with a 5% derate on cells and nets and 10% on the SRAMs, whose timing view
is typical only. The critical structure is the SRAM read: 218 ps clock to
output (240 ps derated), then the role select and the 16:1 pixel select
(five multiplexer levels) into the register in the channel.

Port paths count from the mean clock arrival at the registers. The west
inputs have 1,500 ps less uncertainty after their 1,000 ps input delay on
clk_pix. The east outputs have 473 ps less uncertainty after their 470 ps
output delay on clk_core, and ``m_axis_tready`` uses the same 473 ps to
reach the output load enable. The crossings and the asynchronous reset
inputs are bounded by one clk_core period of the grade (943 ps, or 870 ps
in ``rpu-1150``), because the read pointer can step in every clk_core
cycle and a longer bound would let two of its steps overlap at the pixel
side.

SLVT cells are held to 28% of instances and LVT is unrestricted. The
clk_core skew is held to 80 ps. The static IR drop is held to 2% per rail
at the power of the workload run, with each SRAM counted at 3 mW.

9 Verification
==============

The reference model (``model/``) implements sections 3 and the interface
specification bit for bit and writes the bench's vectors into
``tests/cases/``. The self-checking testbench (``tb/``) drives those
vectors through the RTL and compares every output beat. Its workload run
processes three full-size frames, prints ``FIGURE frame_latency_cycles``
and ``FIGURE pixel_interval_cycles``, and gives the activity for power.
The other runs cover backpressure, each reset alone, malformed packets,
the smallest ROI and a partial-word width, size and origin changes, edge
crossings, strong projective warps, a flat image, dropped frames, a
pixel reset while a complete frame waits in the input FIFO, and pixel
resets with no frame in flight and with a configuration packet waiting
behind stray pixel beats (run ``reset_pix_queued``, case
``reset_pix_stray``). The design review table names the run for each
review finding.

The sign-off command checks the bench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing in both modes at the slow and fast
corners, electrical rules, placement, routing, the power grid, IR drop,
DRC and LVS. The project's own scripts cover the scan shift through every
chain, the four-state reset simulation, the manufacturability rule report,
the targets that sign-off does not measure (utilization, clock skew,
SLVT share, cell count and the latency identity), the pins against the
pin list, and the spare cells of section 11: every island holds its mix,
every spare input is tied in its island or on its allowed live net, no
spare output drives a functional net, and every standard cell lies within
40 um of an island (``make check-spares``). For a metal-only change
the spare check takes the change's list of spare pins on functional nets
(``SPARE_USED``) and holds every other spare pin to these rules.

10 Speed grade
==============

The grade ``rpu-1150`` is the same RTL with ``clk_core`` at 870 ps
(1.15 GHz). Everything else in this specification holds unchanged: the
uncertainties, the 5% derate and 10% on the SRAMs, the 1,000 ps west
input delay on clk_pix and the 470 ps east output delay on clk_core,
which stay absolute because the neighbours' wires do not shrink with the
clock, the skew and SLVT limits, the IR drop limit at the grade's own
power, the shift mode at 100 MHz, and the cycle schedule of section 6
(frame latency 535,916 cycles, 466 us at 870 ps, and an interval of
4 cycles). The constraints take the grade from ``RPU_GRADE``, and every
bound that stands for the clk_core period follows it (section 8).

The grade drops into release 1.1's slot. Its die and core are taken as
the fixed numbers of section 7.1 and are not derived from its own
netlist, its pins are placed from the list of section 7.4, and its
reserved M6 and M7 tracks and M8 and M9 supply pins are those of the
released design, so that its LEF abstract equals release 1.1's. Its
synthesis at 870 ps grows the cell area by 121 um2, which starts the
fixed core at 51.8% against the 52% target. The rest of the speed comes
from sizing, threshold swaps, placement and the clock tree.

Each grade builds in its own folder (``make GRADE=rpu-1150``) and signs
off under its own name, so the released design's recorded figures and
open items stay apart from the grade's.

11 Spare cells
==============

From release 1.3 on, the base layers of both designs hold spare cells, so
that a late logic fix can be made in metal alone. The spares are placed
and fixed after the floorplan and the scan swap and before global
placement, so the logic places around them. The RTL and the synthesized
netlists do not change.

11.1 Islands
------------

The spares stand in islands on a grid of 10 x 5 points over the core,
28.94 um apart in x and 28.51 um in y. A point on a macro, its 2 um halo
or a macro channel is dropped, which leaves 32 grid islands. Each of the
four SRAM channels gets two small islands at its centre line, at a quarter
and three quarters of its height (y = 81.5 and 123.5 um), at least 3 um
from either macro and so off the pins' access strips. Every standard cell
must lie within 40 um of an island's centre (Manhattan, centre to centre),
so that a fix wire on M2 to M4 costs a few picoseconds. A grid of 8 x 4
points (36 um apart) misses that bound: the strips west and east of the
macro row are 47.6 um wide, and their far corners lie 47 um from the
nearest island. Each island fills two rows, about 7 um long.

11.2 Mix
--------

Every grid island holds the same mix, drawn from the functions that the
netlist uses most (INV 14,446, AO32 6,203, FA 4,327, OA332 2,730, AO21
2,479, OR2 2,151, OAI22 2,133, AND2 2,009 and XOR2 1,386 cells in the
synthesized netlist) and from what a typical fix needs: an inversion or a
buffer in two drives, a two-input gate of each kind, parity and an adder
bit, and the AND-OR forms for a new select or enable term. The logic
spares are LVT, because a late fix most often lies on a path that must
still meet the clock, and SLVT would count against the 28% share. The
flops and clock gates are the design's own kind. The table below gives
the mix.

==================================================================  ===========  ==============
Cells                                                               Grid island  Channel island
==================================================================  ===========  ==============
INVx1, BUFx4, NAND2x1, NOR2x1, XOR2x2, AO21x1, OAI22x1 (LVT)        1 each       1 each
INVx4, BUFx2, AND2x2, OR2x2, XNOR2x2, AO32x1, AOI21x1 (LVT)         1 each       none
OA21x2, OA22x2, OA332x1, FAx1 (LVT)                                 1 each       none
SDFHx1 scan flop (RVT)                                              2            1
ICGx1 clock gate (RVT)                                              1 in five    none
TIELOx1 tie cell (LVT)                                              5            2
==================================================================  ===========  ==============

The clock gates stand in islands g11, g31, g61 and g81 along the band
under the macro row and in g93 beside the output units. The 40 islands
hold 709 spares and 176 tie cells, 106.8 um2 in all, 1.1% of the
synthesized standard-cell area (9,888 um2) and 0.26% of the core. The
starting utilization of ``rpu`` is 51.6% for the logic alone, against
the 52% target, and 51.9% with the spares, and that of ``rpu-1150`` is
51.9% and 52.2%.

11.3 Connections
----------------

Every spare input is tied low through its island's own tie cells, with at
most 11 inputs on a tie cell, and no spare output drives a net. A spare
flop has D tied low, CLK on an ungated leaf of its domain's clock, SE on
the ``scan_en`` tree, and SI and QN in its domain's scan chain, where the
stitch by location takes it like any scan flop (section 5). Those are the
only spare pins on live nets. A fix that uses a spare flop then needs no
clock wiring in metal, and the flop stays scanned. The flops of islands
g02 and g12, the two nearest the input FIFO and ingest region, are on
clk_pix and in chain 0, because a clk_core spare reclocked in metal would
break its chain's single clock. The other 68 spare flops are on
clk_core. A spare clock gate has CLK, ENA and SE tied low, and a fix that
uses one must route its clock input on M5 to M7, as section 7.7 requires
of every clock net.

In functional mode, with ``scan_en`` held at 0, a spare flop's output
reaches nothing observable, so the equivalence and RTL comparisons take
the spare flops as unobservable under the existing inserted-scan entry of
the sign-off configuration. The tied spares' outputs drive no net, and
the structure check reports no constant output for them.

11.4 Placement and repair
-------------------------

Spares are placed FIRM. A padded spare (the flops, the clock gates and
the cells of four or more inputs) keeps a free site on each side, which
the legalizer then leaves free as it does for every padded cell. The
logic spares, the clock gates and the tie cells and their nets are held
against repair, so that no spare is resized, removed or buffered. The
spare flops are left free, because the tree builder stops on a flop that
may not be touched, and the spare check of section 9 holds their kind.
Spares are real instances: they count in the rule report, the SLVT share,
the cell and utilization figures and the workload power.

12 Change eco1
==============

The changed designs ``rpu-eco1`` (from ``rpu``, 943 ps) and
``rpu-1150-eco1`` (from ``rpu-1150``, 870 ps) add the ``output_stall``
bit of interface specification section 3.1 to their bases. Each is laid
out afresh from the patched copy of the sources (section 12.3), with its
base's constraints and the same flow as its base (``flow/lib`` and
``flow/rpu``). Every target of this specification holds for them
unchanged. The bases are built from the sources without the patches and
send bit 5 as 0. The change uses no spare cell, so every spare island of
section 11 is complete in the changed designs, as in the other four.

12.1 Logic
----------

The change is one register and its next-state and output terms in the
egress. The register is cleared by the core reset, set in any cycle with
``m_axis_tvalid`` high and ``m_axis_tready`` low, and loaded with that
cycle's stall when beat 0 of a leading packet enters the output FIFO.
Beat 0 then carries it in bit 5, which in the base designs is a constant
0 at the input of the FIFO's bit-5 column. That column is already live for
height bit 5, so only the data into it changes.

The RTL register is clocked by ``clk_core`` ahead of the egress's clock
gate. Its set needs ``m_axis_tvalid`` and its load needs a leading packet
in progress, and both lie inside the gate's enable, so the register holds
its value whenever the gate is closed, as the gated registers around it
do. In the layout it is a scan flop on the same clock as the RTL
register, placed by the flow and stitched into a clk_core chain like
every other scan flop.

12.2 Metal-only version
-----------------------

Release 1.4 made the same change in metal alone on release 1.3's base
layers. Its files are kept in the tree outside the build and CI: the
connection lists ``flow/rpu/eco1_rpu.tcl`` and
``flow/rpu/eco1_rpu-1150.tcl``, the ECO script ``flow/rpu/eco1.tcl``,
``scripts/mask_layers.py``, ``scripts/eco_picture.tcl``, and the list of
spare pins on functional nets that the ECO script writes and that the
spare check and the spare table accept through ``SPARE_USED``. They run
at commit 2a172e5, on the bases of that commit.

12.3 Verification
-----------------

The change's RTL, bench, stall vectors and model change are patches in
``eco/`` that ``make`` applies to a copy of the sources (``make
eco-src``): ``eco1_rtl.patch`` on the RTL and ``eco1_bench.patch`` on the
bench, the vectors and the model. The patched bench predicts bit 5 of
every leading packet from the handshake that it drove and saw, within the
bounds of interface specification section 3.3, and compares the vectors
with that bit masked. The directed cases lie in the existing runs: a
stall on leading beats alone and a stall in beat 0's FIFO cycle in
``stalls``, a core reset between frames in ``reset_core``, a pixel reset
in ``reset_pix``, and bit 5 at 0 throughout the runs with ready held
high. Six faults of the new register each fail the patched bench. The
sign-off configuration of the changed designs (``signoff/rpu-eco1.toml``)
takes the patched synthesis for equivalence and the patched RTL for the
RTL comparison, and keeps the six faults. It has no frozen-base table and
no cell-change goals.

13 B0 stepping
==============

``rpu-b0`` is the next full-mask base of the 943 ps design, the B0
stepping. It has the function of ``rpu-eco1`` (the A1 stepping, with
``output_stall``), the same cycle schedule (frame latency 535,916 cycles,
pixel interval 4 cycles) and every output of it in every cycle, and it
drops into the same slot: release 1.1's die and core, the committed pin
list, the reserved M6 and M7 tracks, the M8 and M9 supply pins and the
spare islands of section 11. It differs from A1 in clock gating alone,
which recovers workload power that A1 spends clocking idle registers and
SRAMs. Its sources are A1's patched copy with the RTL patches in ``b0/``
applied (``make b0-src``), and its layout is the flow of ``rpu`` on them,
with the clock-tree and ECO stages of section 13.3.

13.1 SRAM clock gates
---------------------

Each ``rpu_sram`` wrapper holds a clock gate of its own
(``u_sram_a0.u_clock_gate`` to ``u_sram_b3.u_clock_gate``), enabled by
the macro's registered chip enable, the value at ``ce_in``, with
``scan_en`` as test enable. A macro therefore receives a clock edge in
exactly the cycles in which it samples ``ce_in`` high. The enable does
not take the reset, because the macro has no reset and its chip enable
register is cleared by it. The macro holds ``rd_out`` on an edge with
``ce_in`` low, so a stopped clock gives the same read data in every
cycle as the free-running one. Each bank select loads its two pixels
only in the read cycle after an access (flag ``word_valid``).

13.2 Pixel-rate and bank gates
------------------------------

Every other new gate loads one register stage or one group of registers
that loads on one condition. A pipeline stage's gate is enabled by that
stage's own incoming valid bit, and the valid bits stay on the free
clock, so each stage holds its pixel between loads and every reader
takes it behind its valid. Registers that already had a load condition
keep it, and their gate opens on exactly that condition. Each
accumulator lane gates each of its four phase sum banks with the bank's
phase strobe ORed with ``drain_rotate``, with ``drain_shift`` for bank 0,
because the drain moves every bank after the last strobe. Every enable
of this section is ORed with the synchronous core reset, so gated flops
see the reset, and every gate's test enable is ``scan_en``. The gates
are listed in the table below.

==============================================  =====  ===========================================  =====
Gate                                            Count  Enable (each ORed with the core reset)       Flops
==============================================  =====  ===========================================  =====
``u_frame_store.banks[p].u_pin_clock_gate``     4      read or write of bank p                      100
``u_frame_store.banks[p].u_write_clock_gate``   4      write of bank p                              512
``u_frame_store.banks[p].u_read_clock_gate``    4      ``ce`` of either macro of bank p at the pin  36
``u_bank_select_p.u_clock_gate``                4      ``word_valid``                               64
``u_accumulator.u_bus_clock_gate``              1      operand capture while solving                290
``lanes[l].u_lane.banks[p].u_clock_gate``       44     strobe, ``drain_rotate``, ``drain_shift``    2,200
``u_warp`` raster, late and divisor gates       3      ``pass_start``, issue, late step             63
``u_warp.term[t]`` pixel and row gates          6      ``pass_start``, step, row end                198
``u_warp.u_reciprocal.stage[s].u_clock_gate``   9      the stage's incoming valid                   371
``u_warp`` product, sum, point and read gates   4      the stage's incoming valid                   695
``u_sampler`` delay, corner, blend, sample      6      the stage's incoming valid                   763
``u_jacobian`` first to fourth, operand         5      the stage's incoming valid                   1,250
``u_ingest`` configuration, size, frame, pixel  4      word stored, size stored, frame end, beat    705
Total                                           98                                                  7,247
==============================================  =====  ===========================================  =====

With the eight SRAM gates, B0 adds 106 gates to A1's 67. A lane's four
banks share the one adder of the current phase, as in A1. The synthesized
netlist holds 173 clock gates among 67,738 standard cells (A1's RTL gives
66,433 in the same flow), and the starting utilization is 51.7% against
52% (run R51).

13.3 Clock tree, route and ECO stage
------------------------------------

B0's clock-tree stage (``flow/b0/cts.tcl``) leaves each SRAM's gate on
the clock net, so that the tree builder takes the gate as a sink and
balances the branch behind it, SRAM pin included, against the rest of
the tree. It drives each macro pin from a buffer of its own behind the
gate. Release 1.5 took the gate off the tree while it was built and
hung it by hand two levels above the nearest ungated leaf, which left
the SRAM pins the latest in the tree and slowed the leaves that shared
the gate's net. The stage fails if any macro's clock pin is reached by a
path that does not pass its own gate, or if a gate's clock comes through
another gate, and ``make check-macro-gates`` repeats the check on the
final layout. The stage reports the clock arrival of each kind of branch
(ungated leaf, gated register branch, SRAM) and of each branch at SS,
and ``scripts/clock_branches.tcl`` gives the same table on a final
layout.

With the tree built, each scan chain of ``clk_core`` is taken again in
groups of one clock branch, a clock gate or, on the ungated tree, a leaf
buffer, from the latest mean arrival to the earliest, each group in rows
taken alternately left to right and right to left. Every chain keeps its
flops, its length and its ends, and no chain ends on a synchronizer's
first stage. A shift path between two groups is then launched no earlier
than it is captured. The chain's scan output is moved to its new last
flop through any buffers and inverters that repair put before the port,
and the stage fails unless each chain, traced again from its scan
output, holds all of its flops in the new order (R59 left 515 flops of
chain 5 off the chain before this check, and ``make check-scan`` failed
it).

B0's route stage (``flow/b0/route.tcl``) runs the block's route and
then finds trunk wires below M5 away from any pin. The detailed router
makes such jogs where a trunk wire's M6 track meets the pad of a grid
via stack from M5 to M8 and it dips under the stack on M4. Each jog is
blocked where it lies and its net routed again, and the blockages are
then removed. The stage fails if a jog is left after 12 rounds.

B0's ECO stage (``flow/b0/eco.tcl``) reads the constraints again on the
extracted parasitics, so that the port budgets count from the same
reference register as sign-off's, legalizes the cells that its repair
resized together with the new ones, and runs one more hold pass in each
mode with the fast corner alone. Each pass reports its count of trunk
jogs, and the last pass (``flow/b0/trunk.tcl``) fails on any, so the
trunk rule of section 7.7 holds on the gated branches too. ``make
trunk-jogs`` gives the count after every stage.

13.4 Verification
-----------------

B0 is checked with A1's patched bench, unchanged, whose vectors it reads
from A1's copy. ``make b0-src`` compares B0's bench, vectors and model
with A1's byte for byte, and refuses a B0 patch that touches anything but
the RTL and its file list. Three wrong gate enables planted in B0's copy
each fail the bench (``b0/faults``): a lane bank opened on its strobe
alone, the sampler's corner stage opened on the first stage's valid, and
the SRAMs clocked on their writes alone. The sign-off configuration
``signoff/rpu-b0.toml`` includes the locked limits and adds the goal of
at most 55.0 mW of workload power at TT, with the power settings and
workload of ``rpu-eco1``.

B0's function is compared with A1's in two further ways. The lockstep
check (``make check-lockstep``, run by ``make signoff`` for both B0
designs) simulates A1's and B0's RTL side by side under the locked bench,
with the runs, plusargs and vectors of B0's design file and the grade's
clk_core period, and compares every top output at every edge of both
clocks; the first difference ends the run with ``LOCKSTEP MISMATCH``.
All twelve runs are compared, and CI runs three of them (``stalls``,
``reset_core`` and ``reset_pix_queued``). ``make
check-lockstep-negative`` plants ``b0/faults/stage_first_valid.patch``
and passes only on the lockstep's mismatch.

The second is a proof of each module that B0's patches change against
A1's module, one at a time (``make b0-module-proofs``, outside CI). Each
output is compared only in the cycles that its valid bit qualifies,
``scan_en`` is held at 0, each clock gate is taken as a load enable of
the registers behind it, and the new ports are constrained; each case has
a stated time budget, and a case that ends without a decision is listed
as undecided and fails the target. Three controls, each a planted fault,
must be disproved (``make b0-module-proof-control``), and mutant 93 of
the mutation check is proved against B0 at the top ports (``make
b0-mutant-proof``). The outcomes are recorded in ``runs/r57_b0_1150.rst``.

14 Fast grade of the B0 stepping
================================

``rpu-b0-1150`` is B0's patched copy at a clk_core period of 870 ps, in
the same relation to ``rpu-b0`` as ``rpu-1150`` is to ``rpu`` (section
10). It builds from the same sources as ``rpu-b0`` (``make b0-src``),
with the constraints branch of ``rpu-1150``: the 870 ps period, the
crossing bounds at 870 ps, the same uncertainties, port budgets and shift
mode. It drops into release 1.1's slot with the committed pin list, the
reserved M6 and M7 tracks, the M8 and M9 supply pins and a LEF abstract
byte-equal to release 1.1's, and carries spare islands by section 11
with its own spare table (``doc/spares_rpu-b0-1150.rst``). Its layout is
the flow of ``rpu-1150`` with B0's clock-tree, route and ECO stages of
section 13.3, in its own build folder ``build/rpu-b0-1150``.

The grade's sign-off configuration (``signoff/rpu-b0-1150.toml``)
includes the locked limits, takes the power settings and workload of
``rpu-eco1`` and B0's three gate faults, and adds the goal of at most
50.0 mW of workload power at TT. The goal comes from B0's own figure:
``rpu-b0``'s 21.19 mW above the fixed 24.0 mW SRAM estimate, scaled by
the ratio of the two A1 grades' power, gives about 46.7 mW. The
pixel-rate gates are estimated to save about 8.9 mW at 870 ps, so a grade
with those gates stuck open should not meet the goal, which a goal of 75%
of ``rpu-1150-eco1``'s 76.9 mW (57.7 mW) would let pass. Every other target of the specification
applies at 870 ps unchanged, the frame latency of 535,916 cycles and the
pixel interval of 4 cycles among them.
