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
at 943 ps (1.06 GHz) on ``clk_core`` and 2,500 ps on ``clk_pix``. The
ports, packet formats and reset behaviour are given in the interface
specification. This document gives the units, the arithmetic, the
memories, the clocks and the physical plan.

2 Units
=======

2.1 Hierarchy
-------------

The units below form the RTL hierarchy, one module per file. The cell
estimates are the plan that the first synthesis corrects (runs/).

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

For a W x H ROI, S = 2^k is the smallest power of two that is at least
W/2, so k is 4 for W = 32, 5 for W up to 64, 6 for W up to 128 and 7
above. A template pixel (u, v) has the normalized coordinates, in Q.7,

   xq = (u - W/2) << (7 - k),   yq = (v - H/2) << (7 - k)

so |xq| <= 128 and |yq| <= 256. The origin offsets are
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

   R  = floor(2^32 / Dq)                       UQ2.16, 17 bits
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

The Jacobian terms are 18-bit signed Q14.3 operands. ``sat`` clamps to
-131,072 to 131,071 and, for a valid pixel, sets ``jacobian_sat``.

   J0 = sat((gx xr) >>> 13)   J1 = sat((gx yr) >>> 13)   J2 = sat((gx rr) >>> 13)
   J3 = sat((gy xr) >>> 13)   J4 = sat((gy yr) >>> 13)   J5 = sat((gy rr) >>> 13)
   q  = (gx xp + gy yp) >>> 8                                        Q.8
   J6 = sat((-(q xr)) >>> 17) J7 = sat((-(q yr)) >>> 17)

The operand width follows from the bound |gx|, |gy| <= 255 grey levels per
pixel, |x| <= 1, |y| <= 2, |x'|, |y'| <= 5 over valid pixels and
1/D <= 2: the affine terms stay within 255 max(1, |x|, |y|) / D <= 1,020
and the projective ones within 255 (|x'| + |y'|) max(|x|, |y|) / D
<= 10,200, against the format's 16,384.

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
32,767. The height is invalid (0x8000) when the pixel is invalid, or when
abs(ge) < 65,536 (a change of less than 256 grey levels along the full
line from the FOE to the pixel, which includes the FOE itself and plain
or FOE-aligned texture).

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

==========  ===========  ============  =============  ==================================
Clock       func period  shift period  Uncertainty    Domain
==========  ===========  ============  =============  ==================================
clk_core    943 ps       10 ns         28 / 8 ps      Everything after the FIFO read side
clk_pix     2,500 ps     10 ns         75 / 8 ps      Input register and FIFO write side
==========  ===========  ============  =============  ==================================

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
domain's reset.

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

==============================================  ==========
Item                                            Cycles
==============================================  ==========
Input crossing and last word write              12
8 passes of 16,384 pixels at 4 cycles           524,288
9 pipeline fills and drains at 64               576
8 sum transfers (44) and solves (at most 2,000) 16,352
Leading packet and first 4 heights              100
Total, against the 560,000 limit                541,328
==============================================  ==========
