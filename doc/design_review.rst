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
made to the plan or specification, and the bench run or flow check that
covers it. Bench runs are named by their ``+test`` value.

====  ========  =============================================================  ==================================================================  ============================================
No.   Severity  Failing case                                                   Fix                                                                 Covered by
====  ========  =============================================================  ==================================================================  ============================================
R1    high      Core reset held while the sequencer keeps a unit's clock       Every clock gate's enable is ORed with the synchronized reset of   Four-state reset simulation, gate-level runs
                gate closed: the gated flops see no edge and m_axis_tvalid     its domain, and the minimum reset width is stated per clock         from all ones, ``reset_core`` (reset during
                leaves reset unknown                                                                                                               a solve)
R2    high      A 2% expansion warps row 63 to 63.63, so its +1 neighbour      The warp flags any pixel whose integer coordinate lies outside     ``edges``, ``small`` (partial word at
                wraps to row 0, and at width 200 column 200 lies in a word     0..W-2 by 0..H-2, which then gets weight 0 and the invalid height  width 200)
                never written
R3    high      A registered m_axis_tready learns of a handshake one cycle     m_axis_tready drives the output load enable through one gate,      ``stalls`` (random and long backpressure,
                late, so a beat is repeated or lost                            inside the 470 ps east budget                                      stability assertions), east port timing
R4    medium    Port-referenced latency differs by one cycle between frames   The core schedule from the read of the last pixel beat is fixed,   ``workload`` (spread of at most one cycle,
                because of the asynchronous crossing                           and the port count may spread by one cycle                         constant ``solve_cycles``)
R5    medium    A synchronously reset s_axis_tready still accepts a beat       s_axis_tready and m_axis_tvalid come from flops with an            ``reset_pix``, ``reset_core`` (no transfer
                0.5 ns after rst_pix_n falls                                   asynchronous clear from each reset port behind them                while a reset is low)
R6    medium    Pixel reset 1 ns after the last beat: frame both kept and      The frame boundary is the core's read of the last pixel beat, and  ``reset_pix`` (reset inside the window and
                dropped                                                        a pixel reset before it drops the frame                            on each side of it)
R7    medium    14 lanes could be chosen to reach a size with no gain          LANES is 11 or 15 only, the nearer to 50,000 cells at the first    Cell count of the first synthesis (runs/)
                                                                               synthesis, with hold buffers in the estimate
R8    medium    The projective Jacobian term reaches 319 for a +-255 operand   Operand width from the bound over the accepted homography range,  ``projective`` (saturation status bit)
                                                                               saturation with a status bit
R9    low       Chain balance within 10% cannot include the clk_pix chain      Chains 1 to 7 are balanced within 10% of each other, chain 0       Floorplan and scan check, scan shift
                                                                               holds the clk_pix flops                                            simulation
====  ========  =============================================================  ==================================================================  ============================================

2 Second review
===============

The cases below were found in a second reading of the plan. Each held
for the plan, and each is now settled in the specification and in the
model.

====  ========  =============================================================  ==================================================================  ============================================
No.   Severity  Failing case                                                   Fix                                                                 Covered by
====  ========  =============================================================  ==================================================================  ============================================
S1    medium    Frame N+1's configuration, parsed during frame N's final       The ingest keeps the parsed configuration in its own registers,    ``stalls`` (a new FOE, camera height and
                pass, replaces the FOE and camera height that N's last         and the working copy is loaded only after the previous frame's     threshold on every frame, with
                heights still use                                              last height has left the parallax unit                             backpressure)
S2    medium    A ROI origin moved by 8 pixels leaves every sample 8 columns   The origin is stored with each frame set, and the warp adds the    ``origin``
                off                                                            difference of the two origins. The prediction, solved homography
                                                                               and FOE are stated in template-centred coordinates
S3    medium    After a dropped frame the next frame is matched against a     The next complete frame after any dropped frame has no template    ``dropped``, ``malformed``
                template two frames old
S4    medium    The height is undefined where the gradient along the FOE       The height is invalid when the change along the line from the FOE  ``flat``, FOE inside the ROI in ``stalls``
                line is zero, and at the FOE itself                            is below 256 grey levels, which includes the FOE itself
S5    medium    At 32 x 64 the affine term gx y reaches 394 and wraps in a     Every Jacobian term is a 17-bit operand sized from the bound       ``small`` (32 x 64 frames), ``projective``
                9-bit operand, and 1/D was missing from the bound              255 max(1, abs(x), abs(y)) / D and saturates with a status bit
S6    medium    After a reset the ingest skipped to the next packet end and    After a reset the ingest discards only beats with tuser low, and   ``reset_core`` (reset inside a
                so lost the configuration packet                               a configuration packet shorter than 12 beats drops its frame       configuration packet, first access after
                                                                                                                                                   release)
====  ========  =============================================================  ==================================================================  ============================================
