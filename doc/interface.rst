..
   -------------------------------------------------------------------
   interface.rst  Ports, packets, resets and ordering of rpu
   -------------------------------------------------------------------

======================================
Licancabur-RPU interface specification
======================================

1 Ports
=======

The block ``rpu`` receives a road region of interest (ROI) and its
configuration on an AXI4-Stream input in the pixel clock domain, and sends
the solved homography and one height per ROI pixel on an AXI4-Stream output
in the core clock domain. The ports are listed in the table below.

========================  ====  =====  ========  =====  ==============================================
Port                      Dir   Width  Clock     Edge   Function
========================  ====  =====  ========  =====  ==============================================
``s_axis_tdata``          in    32     clk_pix   west   Four pixels (lowest x in bits 7:0) or a configuration word
``s_axis_tvalid``         in    1      clk_pix   west   Beat valid
``s_axis_tlast``          in    1      clk_pix   west   Last beat of a packet
``s_axis_tuser``          in    1      clk_pix   west   Configuration packet beat
``s_axis_tready``         out   1      clk_pix   west   Beat accepted when high with ``s_axis_tvalid``
``m_axis_tdata``          out   64     clk_core  east   Leading packet word or four signed 16-bit heights
``m_axis_tvalid``         out   1      clk_core  east   Beat valid
``m_axis_tlast``          out   1      clk_core  east   Last beat of a packet
``m_axis_tuser``          out   1      clk_core  east   Leading packet beat
``m_axis_tready``         in    1      clk_core  east   Output backpressure
``clk_core``              in    1      --        south  Core clock, 943 ps
``clk_pix``               in    1      --        south  Pixel clock, 2,500 ps or longer, asynchronous to clk_core
``rst_core_n``            in    1      async     south  Core domain reset, active low
``rst_pix_n``             in    1      async     south  Pixel domain reset, active low
``scan_en``               in    1      --        south  Scan shift enable
``scan_mode``             in    1      --        south  Scan test mode
``scan_in``               in    8      --        south  Scan chain inputs
``scan_out``              out   8      --        south  Scan chain outputs
========================  ====  =====  ========  =====  ==============================================

The input beat is written into the FIFO storage at the clk_pix edge that
accepts it, so ``s_axis_tdata``, ``s_axis_tlast`` and ``s_axis_tuser`` go
straight to the storage registers. ``s_axis_tvalid`` reaches the write
enable through one gate and the write pointer through its incrementer and
Gray encoding. Every other input port goes
straight to a register, and every output port comes straight from a
register. ``m_axis_tready`` drives the load enable of the output registers
through one gate, because an AXI4-Stream beat must advance in the cycle of
its handshake. In ``rpu-eco1`` and ``rpu-1150-eco1`` it also reaches the
``output_stall`` register (section 3.1) through that register's
next-state logic. In functional operation ``scan_en`` and ``scan_mode``
are held low.

2 Input stream
==============

2.1 Frames
----------

Each frame is one configuration packet followed by one pixel packet. A
packet is the sequence of beats up to and including the beat with
``s_axis_tlast`` high, and its kind is taken from ``s_axis_tuser`` of its
first beat (1 for configuration, 0 for pixels).

2.2 Configuration packet
------------------------

The configuration packet has exactly 12 beats. Its fields are listed in the
table below. Qm.n denotes a two's complement number with n fraction bits,
and UQm.n an unsigned one.

=====  ======  ===============  ===========  ====================================================
Word   Bits    Field            Format       Meaning
=====  ======  ===============  ===========  ====================================================
0      15:0    ``roi_x``        unsigned     Image column of ROI pixel (0, 0)
0      31:16   ``roi_y``        unsigned     Image row of ROI pixel (0, 0)
1      15:0    ``roi_width``    unsigned     W, 32 to 256, a multiple of 4
1      31:16   ``roi_height``   unsigned     H, 8 to 64
2      23:0    ``h11``          Q3.20        Predicted homography, row 1, column 1
3      23:0    ``h12``          Q3.20        Row 1, column 2
4      23:0    ``h13``          Q3.20        Row 1, column 3
5      23:0    ``h21``          Q3.20        Row 2, column 1
6      23:0    ``h22``          Q3.20        Row 2, column 2
7      23:0    ``h23``          Q3.20        Row 2, column 3
8      23:0    ``h31``          Q3.20        Row 3, column 1
9      23:0    ``h32``          Q3.20        Row 3, column 2
10     15:0    ``foe_x``        Q11.4        Focus of expansion, template ROI column
10     31:16   ``foe_y``        Q11.4        Focus of expansion, template ROI row
11     15:0    ``threshold``    UQ8.8        Robust threshold, in grey levels
11     31:16   ``camera_h``     unsigned     Camera height over the road, in mm
=====  ======  ===============  ===========  ====================================================

Bits 31:24 of words 2 to 9 are ignored. The element h33 is 1.
``roi_width`` and ``roi_height`` are checked in all 16 bits.

The fields are written into the ingest's own registers as the packet is
parsed, and copied into the working configuration when the processing of
the frame starts (section 6). A configuration packet therefore never
changes the frame that is being processed, whether it is well formed or
not.

The homography maps normalized template coordinates to normalized
coordinates of the current frame. Both are measured from the centre of the
template ROI, pixel (W/2, H/2), in units of S pixels, where S is the
smallest power of two that is at least W/2 (16, 32, 64 or 128). A template
pixel (u, v) thus has x = (u - W/2)/S and y = (v - H/2)/S. The ROI origin
of each frame is stored with its pixels, and the warp adds the difference
between the template's and the current frame's origins, so the
prediction, the solved homography and the focus of expansion are all
independent of where the ISP places the ROI. The prediction of frame N
describes the motion from frame N-1 to frame N.

2.3 Pixel packet
----------------

The pixel packet carries the W x H ROI in raster order, four pixels a beat
(pixel x in bits 8(x mod 4)+7 : 8(x mod 4)), W/4 beats a row and
W x H / 4 beats in all, with ``s_axis_tlast`` on the last beat only.

2.4 Parsing and errors
----------------------

After either reset the ingest discards beats with ``s_axis_tuser`` low and
starts parsing at the first beat with ``s_axis_tuser`` high. The outcome of
each malformed input is listed in the table below. A dropped frame changes
no stored frame role, produces no output of its own, and sets the
``dropped`` status bit of the next leading packet. The next complete frame
after a dropped one has no template (section 3.1), because its prediction
was made for a template that was never stored.

===========================================================  =====================================================
Case                                                         Outcome
===========================================================  =====================================================
Configuration packet shorter or longer than 12 beats         Packet consumed, frame dropped, its pixel packet consumed
``roi_width`` or ``roi_height`` outside the accepted sizes   Packet consumed, frame dropped, its pixel packet consumed
Pixel packet shorter than W x H / 4 beats                    Packet consumed to its last beat, frame dropped
Pixel packet longer than W x H / 4 beats                     Packet consumed to its last beat, frame dropped
A configuration packet where a pixel packet is expected      Previous frame dropped, new packet parsed
A pixel packet where a configuration packet is expected      Packet consumed and discarded, no status
A configuration packet after a malformed one                 Parsed as the start of a new frame
===========================================================  =====================================================

2.5 Flow control
----------------

``s_axis_tready`` is low while either domain is in reset and while the
input FIFO (16 beats) is full. The FIFO fills when the ingest has no free
frame set to write: the two frame sets both hold frames that the current
processing reads, so the pixels of frame N+1 wait until the last SRAM
read of frame N's final pass. The configuration packet of frame N+1 is
parsed during frame N's processing. The FIFO also fills while a complete
frame waits for its processing to start, because the ingest then reads no
beat at all, configuration beats included. Otherwise the ingest reads each
beat as soon as it has crossed, one beat per clk_core cycle.

3 Output stream
===============

3.1 Leading packet
------------------

Every complete frame produces a leading packet of five beats with
``m_axis_tuser`` high and ``m_axis_tlast`` on the fifth. The table below
gives its layout.

====  =======  ==================  ==========================================================
Beat  Bits     Field               Meaning
====  =======  ==================  ==========================================================
0     0        ``no_template``     No template: this frame was stored, no height packet follows
0     1        ``dropped``         One or more frames were dropped since the last leading packet
0     2        ``jacobian_sat``    A Jacobian term of a valid pixel saturated in this frame
0     3        ``update_sat``      A homography element saturated at an update in this frame
0     4        ``solve_floor``     A pivot of some solve was raised to the diagonal load floor
0     5        ``output_stall``    The output was stalled since the last leading packet (0 in ``rpu`` and ``rpu-1150``)
0     15:6     reserved            0
0     31:16    ``sequence``        Leading packets sent before this one since the core reset, modulo 65,536
0     43:32    reserved            0
0     63:44    ``solve_cycles``    clk_core cycles, modulo 1,048,576, from the read of the last
                                   pixel beat to the cycle in which beat 0 is shown with an idle
                                   output register (it enters the output FIFO two cycles earlier),
                                   including any wait for the previous frame's output
1     31:0     ``h11``             Solved homography, Q3.20 sign-extended to 32 bits
1     63:32    ``h12``
2     31:0     ``h13``
2     63:32    ``h21``
3     31:0     ``h22``
3     63:32    ``h23``
4     31:0     ``h31``
4     63:32    ``h32``
====  =======  ==================  ==========================================================

A frame has no template when it is the first complete frame after a core
reset, after a pixel reset that dropped a frame, or after a dropped frame,
and when its ROI size differs from the previous frame's, or its ROI origin
differs from the previous frame's by more than 63 pixels in x or y. For
such a frame the homography fields carry the prediction as received,
``solve_cycles`` is 0, and no height packet follows. The status bits 2 to 4
cover the eight solving passes of the frame, and bit 1 covers the time
since the last leading packet was sent.

The status bits are held in registers that the leading packet samples when
it is sent. The table below gives when each is set and cleared. A core
reset clears all of them.

==================  =================================================  ==================================================
Bit                 Set                                                Cleared
==================  =================================================  ==================================================
``no_template``     Taken from the frame when its processing starts    Taken afresh for every frame
``dropped``         When a frame is dropped (sections 2.4 and 4.1)     When beat 0 of a leading packet enters the output
                                                                       FIFO, which then carries the bit
``jacobian_sat``    When a Jacobian term of a valid pixel saturates    When the next frame's prediction is loaded
                    in a solving pass
``update_sat``      When an element saturates at an update             When the next frame's prediction is loaded
``solve_floor``     When a pivot is raised to the floor                When the next frame's prediction is loaded
``output_stall``    In any clk_core cycle in which ``m_axis_tvalid``   When beat 0 of a leading packet enters the output
                    is high and ``m_axis_tready`` low, on a leading    FIFO, which then carries the bit
                    or a height beat
==================  =================================================  ==================================================

The designs ``rpu`` and ``rpu-1150`` send bit 5 as 0. ``output_stall``
belongs to ``rpu-eco1`` and ``rpu-1150-eco1``, the same designs with the
first change. With ``m_axis_tready`` held high it stays 0 and the
output stream of all four designs is the same. A stall in the cycle in
which beat 0 enters the output FIFO counts for the next leading packet. A
core reset clears the bit and a pixel reset keeps it.

3.2 Height packet
-----------------

A frame with a template is followed by a height packet of W x H / 4 beats,
in template raster order, four heights a beat (pixel x in bits
16(x mod 4)+15 : 16(x mod 4)), with ``m_axis_tuser`` low and
``m_axis_tlast`` on the last beat. A height is a signed 16-bit number of
millimetres, saturated to -32,767 to 32,767. A point above the road plane
gives a negative height while the camera moves forward. The code 0x8000
(-32,768) marks an invalid height. A height is invalid when its pixel
warps outside the current ROI or outside the accepted denominator range,
or when the intensity change along the line from the focus of expansion
is below the threshold of section 3.7 of the specification, which
includes the focus of expansion itself.

3.3 Backpressure
----------------

While ``m_axis_tready`` is low the output holds ``m_axis_tvalid`` and
``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` stable. While
``m_axis_tvalid`` is low, ``m_axis_tdata`` is undefined, and ``m_axis_tuser``
and ``m_axis_tlast`` are low, except from the assertion of ``rst_core_n`` to
the next clk_core edge. The final
pass stops issuing pixels while the output FIFO has too little room, and no
height is lost or repeated. Backpressure during the leading packet delays
the final pass. The eight solving passes are not affected.

The output FIFO holds 16 beats ahead of the output register. A beat that
enters the FIFO in one clk_core cycle is shown on the port two cycles later
at the earliest. Beat 0 of a frame's leading packet enters the FIFO no
earlier than the cycle in which the ingest reads the frame's last pixel
beat. These bounds give the cycles in which a stall can count for one
leading packet or for the next.

4 Resets
========

Each domain has its own active-low reset. Each is asserted asynchronously
and released through a two-stage synchronizer of its own clock.
``rst_core_n`` must be held low for at least 4 clk_core cycles and 3 clk_pix
cycles, and ``rst_pix_n`` for at least 4 clk_pix cycles, with those clocks
running. Both clocks must run while either reset is released.

4.1 Pixel reset alone
---------------------

The pixel reset reaches the core domain through two synchronizers of
clk_core in series, so the core can still read a beat on each of the
first two clk_core edges after ``rst_pix_n`` falls, and reads none from
the third. A pixel reset does not move the FIFO's write pointer. Every
beat accepted before the fall still crosses, and the read side discards
it. A frame is in flight when, by the second clk_core edge after the
fall, the ingest has read the first beat of its configuration packet and
not yet its last pixel beat, or when a beat with ``s_axis_tuser`` high
that the ingest has not read was accepted before the fall, also behind
stray pixel beats. Stray pixel beats (``s_axis_tuser`` low) are not a
frame, and a frame whose drop is already decided, with its pixel packet
being discarded, is not dropped again. A pixel reset reports at most one
drop. Each edge count in this section starts at a synchronizer, so it is
one edge longer when the reset's edge meets that synchronizer within its
setup time. The table below gives the outcome of a pixel reset alone.

==================================  ================================================================
When                                Outcome
==================================  ================================================================
``rst_pix_n`` falls                 ``s_axis_tready`` falls at once, no beat is accepted from then on
First two clk_core edges            The core can still read one beat on each
While low                           From the third clk_core edge after the fall the ingest reads nothing, and the read side discards every beat accepted before the fall
A frame in flight                   The frame is dropped, the ``dropped`` bit is set, and the next complete frame has no template
No frame in flight                  Nothing is dropped, no status bit is set, and the next complete frame takes its template as if no reset had come
Last beat read by the second edge   The frame's processing and output continue unchanged, and ``output_stall`` is kept
``rst_pix_n`` rises                 ``s_axis_tready`` rises on the third rising clk_pix edge after the release, and the ingest reads again from the fifth clk_core edge after the release
First beat after release            Accepted on the first edge at which ``s_axis_tready`` is high, and parsed by rule 2.4
==================================  ================================================================

4.2 Core reset alone
--------------------

==================================  ================================================================
When                                Outcome
==================================  ================================================================
``rst_core_n`` falls                ``m_axis_tvalid`` and ``s_axis_tready`` fall at once, no beat moves on either port
While low                           Every core control register is reset, both frame roles and all status are cleared, the FIFO is emptied on both sides
``rst_core_n`` rises                ``m_axis_tvalid`` stays low until the next leading packet; ``s_axis_tready`` rises within 3 clk_core cycles plus 3 clk_pix cycles of the release
First beat after release            The ingest discards beats with ``s_axis_tuser`` low, and the next complete frame has no template
==================================  ================================================================

The SRAM contents survive a reset but are never read before they are
written again, because the first frame after a reset has no template.

4.3 Both resets
---------------

When both resets are low at once, the outcome is that of the core reset
alone, and no ``dropped`` bit is left for the next leading packet.
``s_axis_tready`` rises as section 4.1 or 4.2 gives for the later of the
two releases.

5 Latency and throughput
========================

Two counts describe the frame latency, each in clk_core cycles with
``m_axis_tready`` held high. The core count runs from the clk_core cycle in
which the ingest reads the last pixel beat from the FIFO to the cycle in
which the first height beat is transferred. It depends on W, H and LANES
only, and is the same for every frame of a size. The port count runs from
the clk_pix edge that accepts the last pixel beat to the transfer of the
first height beat. It adds the FIFO crossing, which takes 2 or 3 clk_core
cycles according to the phase of the two clocks, so the port count of
frames of one size spreads over at most one cycle. The port count of a
256 x 64 frame at 11 lanes must not exceed 560,000.

A pass issues one pixel every I = ceil(44 / LANES) cycles (4 at 11 lanes),
and every frame runs exactly eight solving passes and one final pass.

6 Shared resources and ordering
===============================

The table below gives the outcome wherever two requests can meet on one
resource.

=================================================  ===================================================================
Requests                                           Outcome
=================================================  ===================================================================
Ingest write and pass read on one frame set        Never at once: the ingest writes only the set that no processing reads
Current-frame reads and template read of a pixel   Go to different frame sets, so every macro sees at most one access a cycle
Even and odd column word writes of one beat        Go to different banks and may share a cycle
Complete frame waiting and the next packets        The ingest reads no beat until the waiting frame's processing starts, and the beats wait in the input FIFO
Configuration of frame N+1 and heights of frame N  Frame N+1's configuration waits in the ingest's registers, and the working copy is loaded only after frame N's last height has left the parallax unit
Next frame's start and output backpressure         The next frame's processing starts only after the current frame's last height, or for a frame without a template the last beat of its leading packet, has entered the output FIFO
Reset and a transfer in the same cycle             The reset wins, and the transfer does not complete
Leading packet and heights of one frame            The leading packet always precedes the height packet
Drop and leading packet beat 0 in one cycle        The drop is reported in the next leading packet
Stall and leading packet beat 0 in one cycle       The stall is reported in the next leading packet (``rpu-eco1``, ``rpu-1150-eco1``)
Status of frame N and the start of frame N+1       Frame N's leading packet samples its status before frame N+1's prediction is loaded, and that load clears bits 2 to 4
=================================================  ===================================================================
