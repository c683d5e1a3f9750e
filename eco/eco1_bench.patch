diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -60,18 +60,18 @@
     ],
     "seconds": 35,
     "plusargs": [
-      "+test=workload +seed=1",
-      "+test=stalls +seed=2",
-      "+test=reset_core +seed=3",
-      "+test=reset_pix +seed=4",
-      "+test=malformed +seed=5",
-      "+test=small +seed=6",
-      "+test=origin +seed=7",
-      "+test=edges +seed=8",
-      "+test=projective +seed=9",
-      "+test=flat +seed=10",
-      "+test=dropped +seed=11",
-      "+test=reset_pix_queued +seed=12"
+      "+test=workload +seed=1 +cases=build/eco1/src/tests/cases",
+      "+test=stalls +seed=2 +cases=build/eco1/src/tests/cases",
+      "+test=reset_core +seed=3 +cases=build/eco1/src/tests/cases",
+      "+test=reset_pix +seed=4 +cases=build/eco1/src/tests/cases",
+      "+test=malformed +seed=5 +cases=build/eco1/src/tests/cases",
+      "+test=small +seed=6 +cases=build/eco1/src/tests/cases",
+      "+test=origin +seed=7 +cases=build/eco1/src/tests/cases",
+      "+test=edges +seed=8 +cases=build/eco1/src/tests/cases",
+      "+test=projective +seed=9 +cases=build/eco1/src/tests/cases",
+      "+test=flat +seed=10 +cases=build/eco1/src/tests/cases",
+      "+test=dropped +seed=11 +cases=build/eco1/src/tests/cases",
+      "+test=reset_pix_queued +seed=12 +cases=build/eco1/src/tests/cases"
     ],
     "timescale": "1ns/1fs"
   },
diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -96,7 +96,10 @@
 
 
 def case_stalls():
-    frames = road_frames(4, ROI_SMALL)
+    # Size changes after the fourth frame leave six frames without a
+    # template, whose leading packets take the directed output stalls.
+    rois = [ROI_SMALL] * 4 + [(128, 134, 32, 8), (128, 134, 32, 16)] * 3
+    frames = road_frames(len(rois), None, rois=rois)
     changes = [
         dict(foe_x=frames[0].config.foe_x, foe_y=frames[0].config.foe_y, camera_h=1300, threshold=8 * 256),
         dict(foe_x=frames[1].config.foe_x - 40, foe_y=frames[1].config.foe_y + 24, camera_h=1450,
@@ -105,7 +108,7 @@
              threshold=11 * 256 + 128),
         dict(foe_x=32 * 16 + 5, foe_y=8 * 16 - 3, camera_h=1600, threshold=0),
     ]
-    frames = [with_config(frame, **change) for frame, change in zip(frames, changes)]
+    frames = [with_config(frame, **change) for frame, change in zip(frames, changes)] + frames[len(changes):]
     return [sum((frame_beats(frame) for frame in frames), [])], []
 
 
@@ -259,7 +262,7 @@
 
 CASES = {
     "workload":         (case_workload, "Three 256 x 64 road frames with two obstacles"),
-    "stalls":           (case_stalls, "Four 64 x 16 road frames, FOE, camera height and threshold change"),
+    "stalls":           (case_stalls, "Four 64 x 16 road frames, FOE, camera height and threshold change, six size changes"),
     "reset_pix":        (case_reset_pix, "Pixel reset inside the third frame's pixel packet"),
     "reset_pix_late":   (case_reset_pix_late, "Pixel reset after the third frame's last pixel beat was read"),
     "reset_pix_queued": (case_reset_pix_queued, "Pixel reset while a complete frame and the next one's beats wait"),
@@ -345,8 +348,10 @@
 ``tdata``) and ends with the line ``FFFFFFFFF``. ``NAME.SEG.out.hex``
 holds one expected output beat per line as 17 hex digits (bit 65
 ``tuser``, bit 64 ``tlast``, bits 63:0 ``tdata``) and ends with
-``FFFFFFFFFFFFFFFFF``. The ``solve_cycles`` field of each leading packet
-is written as 0.
+``FFFFFFFFFFFFFFFFF``. The ``solve_cycles`` field and the ``output_stall``
+bit of each leading packet are written as 0. The model has no output
+backpressure, and the testbench checks that bit from the handshake at the
+output port.
 
 Segment 0 of every case starts after a reset of both domains. In the
 reset cases each later segment is the traffic sent after a reset between
diff -ruN a/tb/rpu_tb.sv b/tb/rpu_tb.sv
--- a/tb/rpu_tb.sv
+++ b/tb/rpu_tb.sv
@@ -15,6 +15,8 @@
   localparam logic [35:0] INPUT_END      = 36'hF_FFFF_FFFF;
   localparam logic [67:0] OUTPUT_END     = 68'hF_FFFF_FFFF_FFFF_FFFF;
   localparam logic [65:0] SOLVE_MASK     = ~(66'hF_FFFF << 44);
+  localparam int          STALL_BIT      = 5;
+  localparam logic [65:0] LEADING_MASK   = SOLVE_MASK & ~(66'h1 << STALL_BIT);
   localparam real         PIX_PERIOD     = 2.5;
   localparam int          LATENCY_LIMIT  = 560000;
   localparam int          PIXEL_SOLVE    = 8 * 4;
@@ -25,6 +27,7 @@
   localparam int          ERROR_LIMIT    = 20;
   localparam int          TAIL_CYCLES    = 3000;
   localparam int          INPUT_DEPTH    = 16;
+  localparam int          OUTPUT_DEPTH   = 16;
   localparam int          STALL_CYCLES   = 400;
   localparam real         DRIVE_DELAY    = 0.05;
 
@@ -99,6 +102,7 @@
   string first_error = "";
 
   task automatic finish_run();
+    report_stalls();
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -399,7 +403,7 @@
   int     frame_solve       = 0;
   int     frame_number      = -1;
   bit     solve_waits [int];
-  logic [4:0] leading_status [$];
+  logic [5:0] leading_status [$];
   bit     output_packet_start = 1'b1;
 
   // Figures
@@ -416,7 +420,7 @@
     no_template = beat[0];
     solve_count = int'(beat[63:44]);
     frame_number = leading_packets;
-    leading_status.push_back(beat[4:0]);
+    leading_status.push_back(beat[5:0]);
     leading_packets++;
     frame_template = !no_template;
     frame_solve = solve_count;
@@ -424,7 +428,7 @@
     height_beats_seen = 0;
     frame_heights = no_template ? 0 : heights_after(c, at);
     $display("%0.3f ns leading packet %0d: sequence %0d status %02h solve_cycles %0d",
-             $realtime, frame_number, beat[31:16], beat[4:0], solve_count);
+             $realtime, frame_number, beat[31:16], beat[5:0], solve_count);
     if (no_template && solve_count != 0)
       fail($sformatf("%s: solve_cycles %0d in a leading packet without a template", expected_position(c), solve_count));
     if (!no_template) begin
@@ -528,7 +532,7 @@
         expect_live[c] = 1'b0;
         continue;
       end
-      mask = leading_start(c, expect_at[c]) ? SOLVE_MASK : '1;
+      mask = leading_start(c, expect_at[c]) ? LEADING_MASK : '1;
       wanted = expect_stream[c][expect_at[c]];
       if ((beat & mask) == (wanted & mask)) begin
         if (!matched) begin
@@ -539,7 +543,8 @@
       else begin
         report = {report, $sformatf(" [%s: expected %h got %h]", expected_position(c), wanted, beat)};
         expect_live[c] = 1'b0;
-        similar[c] = beat[65:64] == wanted[65:64] && (!leading_start(c, expect_at[c]) || beat[31:0] == wanted[31:0]);
+        similar[c] = beat[65:64] == wanted[65:64]
+                     && (!leading_start(c, expect_at[c]) || (beat[31:0] & mask[31:0]) == (wanted[31:0] & mask[31:0]));
       end
     end
     if (!matched) begin
@@ -562,6 +567,188 @@
   endfunction
 
   // ---------------------------------------------------------------
+  // Output stall bit
+  // ---------------------------------------------------------------
+
+  // The ports do not show the cycle in which beat 0 of a leading packet
+  // enters the output FIFO, so bit 5 is checked against bounds on it.
+  // Beat 0 of packet n enters in low(n) at the earliest, the latest of
+  // the cycle after the beat 17 places ahead of it left the port (16 FIFO
+  // words and the output register), two cycles after the segment's n-th
+  // last pixel beat was accepted, and low(n-1). It enters in high(n) at
+  // the latest, two cycles before it is first shown. A stall counts for
+  // packet n from the entry of packet n-1 to the cycle before its own
+  // entry. Bit 5 may therefore be set only with a stall from low(n-1) to
+  // high(n) - 1, and every stall before low of the last packet seen must
+  // lie in that range of a packet with the bit set. Each core reset
+  // starts a new segment.
+
+  int     segment_number    = 0;
+  bit     segment_open      = 1'b0;
+  longint segment_start     = 0;
+  int     segment_transfers = 0;
+  bit     beat_waiting      = 1'b0;
+  bit     port_packet_start = 1'b1;
+  bit     reset_pending     = 1'b0;
+  longint recent_transfers [$];
+  longint stall_first      [$];
+  longint stall_last       [$];
+  longint segment_pixels   [$];
+  longint pixel_resets     [$];
+  longint lead_shown       [$];
+  longint lead_fifo_low    [$];
+  bit     lead_stall       [$];
+
+  // Cases exercised
+  int     stall_packets       = 0;
+  longint stall_cycles        = 0;
+  int     stall_set           = 0;
+  int     stall_beat0_clear   = 0;
+  int     stall_reset_clear   = 0;
+  int     stall_same_cycle    = 0;
+  int     stall_ambiguous     = 0;
+  int     stall_over_pix      = 0;
+
+  function automatic void open_stall_segment();
+    segment_number++;
+    segment_open = 1'b1;
+    segment_start = core_cycle;
+    segment_transfers = 0;
+    beat_waiting = 1'b0;
+    port_packet_start = 1'b1;
+    recent_transfers.delete();
+    stall_first.delete();
+    stall_last.delete();
+    segment_pixels.delete();
+    pixel_resets.delete();
+    lead_shown.delete();
+    lead_fifo_low.delete();
+    lead_stall.delete();
+  endfunction
+
+  // Port values sampled at a clk_core edge outside a core reset
+  function automatic void note_port_cycle();
+    if (m_axis_tvalid && !beat_waiting && m_axis_tuser && port_packet_start) begin
+      lead_shown.push_back(core_cycle);
+      lead_fifo_low.push_back(segment_transfers > OUTPUT_DEPTH ? recent_transfers[0] + 1 : segment_start);
+      lead_stall.push_back(m_axis_tdata[STALL_BIT]);
+    end
+    if (m_axis_tvalid && !m_axis_tready) begin
+      stall_cycles++;
+      if (stall_last.size() > 0 && stall_last[$] == core_cycle - 1)
+        stall_last[$] = core_cycle;
+      else begin
+        stall_first.push_back(core_cycle);
+        stall_last.push_back(core_cycle);
+      end
+    end
+    if (m_axis_tvalid && m_axis_tready) begin
+      segment_transfers++;
+      recent_transfers.push_back(core_cycle);
+      if (recent_transfers.size() > OUTPUT_DEPTH + 1)
+        void'(recent_transfers.pop_front());
+      port_packet_start = m_axis_tlast;
+    end
+    beat_waiting = m_axis_tvalid && !m_axis_tready;
+  endfunction
+
+  function automatic bit stall_within(longint first, longint last);
+    foreach (stall_first[i])
+      if (stall_first[i] <= last && stall_last[i] >= first)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic void close_stall_segment(bit core_reset);
+    int     count;
+    longint low   [$];
+    longint high  [$];
+    longint from  [$];
+    longint bound;
+    longint cycle;
+    longint reach;
+    bit     pending;
+    count = lead_shown.size();
+    segment_open = 1'b0;
+
+    // Entry bounds of every beat 0
+    for (int n = 0; n < count; n++) begin
+      bound = lead_fifo_low[n];
+      if (n < segment_pixels.size() && segment_pixels[n] + CROSSING_LOW > bound)
+        bound = segment_pixels[n] + CROSSING_LOW;
+      if (n > 0 && low[n - 1] > bound)
+        bound = low[n - 1];
+      low.push_back(bound);
+      high.push_back(lead_shown[n] - 2);
+      from.push_back(n == 0 ? segment_start : low[n - 1]);
+      if (low[n] > high[n])
+        fail($sformatf("leading packet %0d of segment %0d shown in cycle %0d, before its beat 0 can have entered the output FIFO in cycle %0d",
+                       n, segment_number, lead_shown[n], low[n]));
+    end
+
+    // A set bit needs a stall that it may own
+    for (int n = 0; n < count; n++)
+      if (lead_stall[n] && !stall_within(from[n], high[n] - 1))
+        fail($sformatf("leading packet %0d of segment %0d has output_stall set without a stall in cycles %0d to %0d",
+                       n, segment_number, from[n], high[n] - 1));
+
+    // Every stall whose owners have all been seen is reported by one
+    foreach (stall_first[i]) begin
+      if (count == 0)
+        break;
+      cycle = stall_first[i];
+      while (cycle <= stall_last[i] && cycle < low[count - 1]) begin
+        reach = cycle - 1;
+        for (int n = 0; n < count; n++)
+          if (lead_stall[n] && from[n] <= cycle && high[n] - 1 > reach)
+            reach = high[n] - 1;
+        if (reach < cycle) begin
+          fail($sformatf("stall in cycle %0d of segment %0d is in no leading packet with output_stall set",
+                         cycle, segment_number));
+          break;
+        end
+        cycle = reach + 1;
+      end
+    end
+
+    // Cases exercised
+    for (int n = 0; n < count; n++) begin
+      if (stall_within(n == 0 ? segment_start : high[n - 1], low[n] - 1))
+        stall_set++;
+      if (n > 0 && lead_stall[n - 1] && !stall_within(from[n], high[n] - 1))
+        stall_beat0_clear++;
+      if (n == 0 && reset_pending && !stall_within(from[n], high[n] - 1))
+        stall_reset_clear++;
+      if (n + 1 < count && stall_within(high[n], high[n]) && high[n] < low[n + 1])
+        stall_same_cycle++;
+      if (n + 1 < count && stall_within(low[n], high[n] - 1))
+        stall_ambiguous++;
+      foreach (pixel_resets[r])
+        if (pixel_resets[r] < low[n] && stall_within(n == 0 ? segment_start : high[n - 1], pixel_resets[r] - 1)) begin
+          stall_over_pix++;
+          break;
+        end
+    end
+    stall_packets += count;
+
+    // A stall after the last entry waits for a packet that a core reset
+    // may clear
+    if (count == 0)
+      pending = reset_pending || stall_first.size() > 0;
+    else
+      pending = stall_within(high[count - 1], core_cycle);
+    reset_pending = core_reset && pending;
+  endfunction
+
+  function automatic void report_stalls();
+    if (segment_open)
+      close_stall_segment(1'b0);
+    $display("output_stall: %0d leading packets, %0d stall cycles; set %0d, cleared by beat 0 %0d, cleared by core reset %0d, same cycle %0d, ambiguous %0d, kept over pixel reset %0d",
+             stall_packets, stall_cycles, stall_set, stall_beat0_clear, stall_reset_clear, stall_same_cycle,
+             stall_ambiguous, stall_over_pix);
+  endfunction
+
+  // ---------------------------------------------------------------
   // Port monitors
   // ---------------------------------------------------------------
 
@@ -577,8 +764,13 @@
         output_stalled = 1'b0;
         if (m_axis_tvalid)
           fail("m_axis_tvalid high at a clk_core edge while rst_core_n is low");
+        if (segment_open)
+          close_stall_segment(1'b1);
       end
       else begin
+        if (!segment_open)
+          open_stall_segment();
+        note_port_cycle();
         if (output_stalled)
           output_held : assert (m_axis_tvalid && {m_axis_tuser, m_axis_tlast, m_axis_tdata} == stalled_beat)
             else fail($sformatf("m_axis beat %h changed or tvalid fell while tready was low", stalled_beat));
@@ -606,8 +798,10 @@
         if (input_packet_start)
           input_packet_pixels = !s_axis_tuser;
         input_packet_start = s_axis_tlast;
-        if (s_axis_tlast && input_packet_pixels)
+        if (s_axis_tlast && input_packet_pixels) begin
           pixel_last_cycle.push_back(core_cycle);
+          segment_pixels.push_back(core_cycle);
+        end
       end
     end
   end
@@ -627,10 +821,13 @@
   int ready_mode      = 0;
   bit ready_next      = 1'b1;
   int ready_remaining = 0;
+  bit ready_directed  = 1'b0;
 
   task automatic drive_ready();
-    forever begin
+    while (!ready_directed) begin
       @(posedge clk_core);
+      if (ready_directed)
+        break;
       if (ready_remaining == 0) begin
         ready_mode = int'(random_range(0, 4));
         case (ready_mode)
@@ -655,6 +852,95 @@
   endtask
 
   // ---------------------------------------------------------------
+  // Directed stalls
+  // ---------------------------------------------------------------
+
+  // Sampled DRIVE_DELAY after an edge, for the beat that the next edge
+  // samples first
+  function automatic bit shows_leading(int packet, bit last);
+    return m_axis_tvalid && m_axis_tuser && !beat_waiting && (last ? m_axis_tlast : port_packet_start)
+           && lead_shown.size() == packet + int'(last);
+  endfunction
+
+  task automatic next_drive_point();
+    @(posedge clk_core);
+    #(DRIVE_DELAY);
+  endtask
+
+  // Holds tready low for 'cycles' edges from the first edge that samples
+  // beat 0 of leading packet 'packet' of the segment
+  task automatic hold_leading(int packet, int cycles);
+    int segment;
+    do
+      next_drive_point();
+    while (!segment_open);
+    segment = segment_number;
+    while (segment_open && segment_number == segment && !shows_leading(packet, 1'b0))
+      next_drive_point();
+    if (segment_open && segment_number == segment) begin
+      m_axis_tready = 1'b0;
+      repeat (cycles)
+        @(posedge clk_core);
+      #(DRIVE_DELAY);
+      m_axis_tready = 1'b1;
+    end
+  endtask
+
+  // Ends a hold with the stall in the cycle in which beat 0 of frame
+  // 'frame' enters the output FIFO, if that follows its last pixel beat
+  // by 'delay' cycles
+  task automatic hold_until_entry(int frame, longint delay);
+    while (segment_pixels.size() <= frame || core_cycle < segment_pixels[frame] + delay)
+      next_drive_point();
+    m_axis_tready = 1'b1;
+  endtask
+
+  // The stalls run ends in six frames without a template, which meet an
+  // idle sequencer, so beat 0 of each enters the output FIFO a fixed
+  // number of cycles after the frame's last pixel beat. That delay is
+  // taken from the first frame, whose beat 0 enters an empty output.
+  task automatic direct_stalls();
+    longint entry_delay;
+    while (lead_shown.size() == 0 || segment_pixels.size() == 0)
+      next_drive_point();
+    entry_delay = lead_shown[0] - 2 - segment_pixels[0];
+    $display("frame 0: beat 0 entered the output FIFO %0d cycles after the last pixel beat at the latest", entry_delay);
+
+    // Take over tready after beat 0 of frame 3
+    while (leading_packets < 4)
+      next_drive_point();
+    #(DRIVE_DELAY);
+    ready_directed = 1'b1;
+
+    // Frame 3's heights, the last one held into frame 4's entry
+    do begin
+      next_drive_point();
+      m_axis_tready = random_range(0, 3) != 0;
+    end while (!(m_axis_tvalid && !m_axis_tuser && m_axis_tlast));
+    m_axis_tready = 1'b0;
+    hold_until_entry(4, entry_delay);
+    $display("%0.3f ns frame 3's last height held up to cycle %0d", $realtime, core_cycle);
+
+    // Beat 0 of frame 5 alone
+    hold_leading(5, 2);
+
+    // Tready low with no beat, after frame 6's leading packet
+    while (lead_shown.size() < 7 || m_axis_tvalid)
+      next_drive_point();
+    m_axis_tready = 1'b0;
+    while (segment_pixels.size() < 8)
+      next_drive_point();
+    m_axis_tready = 1'b1;
+
+    // Frame 7's last leading beat held into frame 8's entry
+    while (!shows_leading(7, 1'b1))
+      next_drive_point();
+    m_axis_tready = 1'b0;
+    hold_until_entry(8, entry_delay);
+    $display("%0.3f ns frame 7's last leading beat held up to cycle %0d", $realtime, core_cycle);
+  endtask
+
+  // ---------------------------------------------------------------
   // Input driver
   // ---------------------------------------------------------------
 
@@ -867,6 +1153,7 @@
     real release_time;
     rst_pix_n = 1'b0;
     assert_time = $realtime;
+    pixel_resets.push_back(core_cycle);
     $display("%0.3f ns rst_pix_n low for %0d clk_pix cycles, %0d input beats and %0d output beats so far",
              $realtime, width, drive_index, output_beats);
     input_packet_start = 1'b1;
@@ -949,6 +1236,7 @@
     int           placement;
     int           width;
     int           beat;
+    int           hold;
     load_input("reset_core", 0, before_in);
     load_output("reset_core", 0, before_out);
     load_input("reset_core", 1, after_in);
@@ -977,6 +1265,13 @@
       end
       first_leading = leading_packets;
       width = (placement == 0) ? 4 : int'(random_range(4, 12));
+
+      // Stalls for the core reset to clear
+      hold = int'(random_range(1, 8));
+      fork
+        hold_leading(0, hold);
+        hold_leading(1, hold);
+      join_none
       case (placement)
         0: begin
           beat = int'(random_range(1, 200));
@@ -1040,6 +1335,7 @@
     int           placement;
     int           width;
     int           beat;
+    int           hold;
     real          offset;
     load_input("reset_pix", 0, early_in);
     load_output("reset_pix", 0, early_out);
@@ -1085,6 +1381,12 @@
         reset_both(late_out, "reset_pix_late.0.out", late_in, placement == 1 ? 1 : 0);
       clear_expected();
       width = (placement == 1) ? 4 : int'(random_range(4, 10));
+
+      // A stall that the pixel reset must leave for the next packet
+      hold = int'(random_range(1, 8));
+      fork
+        hold_leading(1, hold);
+      join_none
       case (placement)
         0: begin
           // The last beat is presented by hand, and rst_pix_n falls
@@ -1314,7 +1616,7 @@
 
   function automatic void check_status(int packet, int bit_index, bit value, string what);
     string name;
-    name = bit_index == 0 ? "no_template" : "dropped";
+    name = bit_index == 0 ? "no_template" : bit_index == 1 ? "dropped" : "output_stall";
     if (packet >= leading_status.size())
       fail($sformatf("reset_pix_stray: leading packet %0d (%s) missing", packet, what));
     else if (leading_status[packet][bit_index] != value)
@@ -1473,6 +1775,13 @@
     check_status(first_leading + 14, 1, 1'b0, "the first frame after the reset over a beat 100 to 200 ps old");
     check_status(first_leading + 14, 0, 1'b1, "the first frame after the reset over a beat 100 to 200 ps old");
     check_status(first_leading + 15, 0, 1'b0, "the second frame after the reset over a beat 100 to 200 ps old");
+
+    // Each hold begins on a height beat, after the frame's own beat 0,
+    // and lasts past the next leading packet's beat 0. That packet and
+    // the waiting frame's carry the stall, and no other does.
+    for (int n = 0; n < 16; n++)
+      check_status(first_leading + n, STALL_BIT, n == 5 || n == 6 || n == 8 || n == 9,
+                   $sformatf("packet %0d of the case", n));
   endtask
 
   // ---------------------------------------------------------------
@@ -1531,6 +1840,7 @@
         ready_held = 1'b0;
         fork
           drive_ready();
+          direct_stalls();
         join_none
         run_case("stalls");
       end
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -19,8 +19,10 @@
 ``tdata``) and ends with the line ``FFFFFFFFF``. ``NAME.SEG.out.hex``
 holds one expected output beat per line as 17 hex digits (bit 65
 ``tuser``, bit 64 ``tlast``, bits 63:0 ``tdata``) and ends with
-``FFFFFFFFFFFFFFFFF``. The ``solve_cycles`` field of each leading packet
-is written as 0.
+``FFFFFFFFFFFFFFFFF``. The ``solve_cycles`` field and the ``output_stall``
+bit of each leading packet are written as 0. The model has no output
+backpressure, and the testbench checks that bit from the handshake at the
+output port.
 
 Segment 0 of every case starts after a reset of both domains. In the
 reset cases each later segment is the traffic sent after a reset between
@@ -68,7 +70,7 @@
 Case              Segments  Content                                                                                             Frames out
 ================  ========  ==================================================================================================  ====================================================================================================================================================================================================================================================================
 workload          1         Three 256 x 64 road frames with two obstacles                                                       256x64 (no_template), 256x64, 256x64
-stalls            1         Four 64 x 16 road frames, FOE, camera height and threshold change                                   64x16 (no_template), 64x16, 64x16, 64x16
+stalls            1         Four 64 x 16 road frames, FOE, camera height and threshold change, six size changes                 64x16 (no_template), 64x16, 64x16, 64x16, 32x8 (no_template), 32x16 (no_template), 32x8 (no_template), 32x16 (no_template), 32x8 (no_template), 32x16 (no_template)
 reset_pix         2         Pixel reset inside the third frame's pixel packet                                                   32x16 (no_template), 32x16, 32x16 (no_template, dropped), 32x16
 reset_pix_late    2         Pixel reset after the third frame's last pixel beat was read                                        32x16 (no_template), 32x16, 32x16, 32x16, 32x16
 reset_pix_queued  2         Pixel reset while a complete frame and the next one's beats wait                                    32x8 (no_template), 32x16 (no_template), 32x8 (no_template), 32x16 (no_template), 32x8 (no_template), 32x8 (no_template, dropped), 32x8
diff -ruN a/tests/cases/stalls.0.in.hex b/tests/cases/stalls.0.in.hex
--- a/tests/cases/stalls.0.in.hex
+++ b/tests/cases/stalls.0.in.hex
@@ -1070,4 +1070,652 @@
 06F7A8B99
 07C78736F
 19790857E
+200860080
+200080020
+20010EB89
+200FFA840
+200FEE8EF
+200FFFF60
+20011D30F
+20002B3EA
+200000044
+200FF9D0E
+2FDE00200
+305140800
+0616E726B
+0635F5A59
+064727169
+084674F51
+0645F7287
+06888917D
+087775C52
+06C707682
+0747E8B8D
+05A555F6D
+05E71786C
+072685752
+0513C4C67
+05781967C
+070644D41
+066757572
+0595E6D7B
+05C494750
+06B717671
+04F515C66
+063555351
+062737F77
+07571655C
+04C4C5569
+050595F6C
+05D4B4145
+0716F6B68
+04E4D5A6A
+065646259
+062656867
+073716963
+048444E64
+05A728080
+03D404549
+0736D5742
+07C7B7A76
+055717F7E
+0534B4341
+069665E57
+062686869
+04C5F747B
+045464747
+0716A5F4F
+08187877D
+04562767A
+05E513F37
+065646261
+06F77736C
+042434A4F
+073786951
+06A595965
+0687F8B81
+03A465156
+084704F38
+062627080
+082888170
+052494949
+07284806A
+06C564F5C
+0576F817F
+04346494B
+093836349
+0605F7188
+1888B8370
+200860080
+200100020
+2001119DF
+200FFAA3F
+200FE0154
+200FFFD2A
+20012316A
+20002BFE7
+200000114
+200FF9571
+2FDE00200
+305140800
+056636E6A
+0756F6355
+0888A8980
+081848888
+084828180
+0968F8A88
+0777E8B97
+0675C5B69
+0474A565E
+06F6D6655
+053626F71
+0958E6F53
+0827A7C89
+06778898B
+092947F69
+07369697D
+05F616874
+070655F5E
+04E596C75
+07C847258
+07D5F5464
+04F698A93
+0807F6B53
+06671757A
+05F6D737D
+076675855
+052566675
+05E706D5E
+07F563C45
+0425A8295
+0716E5F49
+05A6F7473
+04851595E
+0766D5848
+062686D73
+051505057
+079665652
+05C63747F
+06F766E62
+04D4C4E5D
+040444E55
+06E6B5D49
+0616F7270
+0584D474F
+06C676360
+06465696C
+06B757169
+048424355
+04548576C
+055474545
+072727167
+078747272
+049566B78
+05956504A
+0696B665F
+0595F6265
+043485066
+05741383C
+08379726B
+082848687
+03745647D
+058554A3D
+06966635D
+06570726E
+0574A444A
+05F5F6160
+08778675F
+0646D7D89
+0383B4C5D
+073736249
+06962646C
+0757E7F76
+07A604740
+055667A85
+08B7D6554
+04B556C84
+03D383E47
+0888E7A58
+06C606576
+0838B8B7E
+082756154
+04B566B7E
+07A756351
+04C4E5C6F
+0584F4D4D
+08A958970
+066595D72
+087878578
+078797672
+03F43546A
+05B5B5347
+0534E5056
+07E766E60
+0899B988B
+0584A4E68
+0887D786B
+06E76797B
+0413F495C
+052535048
+05C525051
+08C857E6E
+0889D9D95
+05C4E5068
+08B7F7A6E
+065696C72
+059585B5F
+05E5D5C5B
+06B646260
+087807B74
+08E979790
+081797881
+09291908A
+0695F5B61
+06F747773
+06E69686B
+076777773
+0807A7675
+099928E88
+0A8A7A5A0
+09AA4A7A7
+074665C5C
+072797E7E
+0756F6B6D
+0777B7D7B
+07F787373
+09E938D87
+0B1B3B1AA
+19DA9ACAE
+200860080
+200080020
+20010F50B
+200FFAD4E
+200FEAE00
+200FFFEBB
+20011E87F
+2000244BC
+200000089
+200FF9946
+2FDE00200
+305140800
+0958E837D
+07B8D9094
+092715961
+08786919A
+08E9DA094
+06B727D82
+070646569
+08D8E8D84
+065626A74
+0867C766F
+09F99908C
+07B788497
+087888883
+0A69F9087
+0656A7995
+069605A5E
+06053525E
+0837A726E
+07D7C8085
+083858582
+089858181
+08E8D8C8B
+07580848A
+06F645D64
+065544749
+070706E6C
+05C4D5667
+08492957D
+08B837A79
+064667889
+087968F78
+0776E6771
+0605E5E60
+071746D64
+064505060
+06076857D
+093806355
+051516B8A
+07D827C66
+0626D7376
+05756616E
+06C787465
+06656505A
+040586F73
+097845B3D
+045415D84
+074716C59
+051697776
+0564A4D56
+06C74766A
+0595D6164
+04D515558
+0847E6752
+05A556176
+068737267
+04E53565B
+05D484044
+07273746F
+045556871
+05D574C43
+074736B62
+06A65686E
+05E737771
+14B423D46
+200860080
+200100020
+200111E8F
+200FFB0AD
+200FDEE2B
+200FFFCD8
+2001236E3
+200035101
+200000137
+200FF93C3
+2FDE00200
+305140800
+0727A8793
+04E4D5060
+0766B5850
+051545E6F
+064554C4D
+05F5B6369
+0ABA9A17F
+05777A0AC
+08F97968E
+050687E86
+0918A6A4E
+0867D7D88
+07B859090
+05C5B6976
+08B776F66
+088929C9D
+08C8E8E89
+05F6C808A
+0979B896C
+09488838A
+0838C999D
+072757A80
+07869656B
+087878683
+0746C625F
+0918E847A
+08E9D9E97
+0837D777D
+088878787
+09DA9A091
+05F686D81
+069625A58
+0726D6054
+084868279
+084817E80
+081828485
+08B898581
+08C8F8E8C
+06A7A8185
+071685F5E
+06E6D6454
+05E6C7170
+08B6C5351
+07A828F97
+08A8C857D
+07566697A
+0798E988B
+07B726968
+06C66635E
+054657172
+08872584C
+060667888
+08991846E
+06755576F
+07984897D
+0666B6E70
+071645959
+052607179
+07A715F51
+04340546E
+086998863
+056444461
+07875736A
+04C62757A
+075695850
+0575E6B76
+066666059
+04C414A5A
+07A8E876A
+05B4C485C
+06C6F716B
+04A586569
+0766F5C4A
+0696D7074
+04C4A525F
+060575550
+0717B7A6F
+06C636066
+056697675
+04E4A4748
+0706E624F
+069717271
+04A444958
+065615E55
+06A6E6F6B
+06F686466
+04F657475
+04E464040
+05B53504B
+06D717067
+069646468
+0626D716E
+057555357
+067605B5A
+05E666D6C
+052545658
+0533F373A
+07B757268
+083838381
+057728283
+04A413A40
+0615A5552
+06C6A6866
+058636B6E
+05E4C3F3E
+080766F6B
+080848887
+04B65797E
+050433839
+0625F5C5A
+0716B6664
+05E6A7375
+05F606162
+08374665F
+06A77858A
+03F4F5D63
+068513D36
+0666E7575
+0796D6461
+06D777F80
+05561717F
+089796455
+054667C8B
+03940484D
+07E624537
+06978878C
+081716460
+17B838A8B
+200860080
+200080020
+20010EB33
+200FFB398
+200FF4A87
+200000000
+20011D8CF
+20001CAC4
+200000000
+200FF9CF9
+2FDE00200
+305140800
+076756C5B
+08C807777
+05C637A8D
+050535558
+07F6D554D
+0827A7C80
+07C8F9991
+070717273
+0606C7275
+066615A58
+0646B6B69
+0464C5057
+06F645044
+07A65666C
+09FA6A99A
+05664849A
+05666757D
+0534E4F51
+06B787664
+05356585C
+06B675C54
+0755C5C64
+0AAA6A395
+0596B91AA
+0848A9399
+05E4A5570
+0858F9380
+0978E837E
+0787C8794
+0625B5C6A
+095806F6A
+08A90999E
+0838C8D8F
+07D635E6F
+087919B96
+09E988C84
+080828B98
+06B717379
+081726666
+087888787
+08279756E
+09B938D8A
+07986979F
+088868079
+08F888788
+0869FA79D
+05C63696F
+06B685F5A
+0857A726D
+08C8C8C8C
+07F82888C
+08382807F
+0908A8986
+087969C97
+05D6A767A
+06E695F59
+07673706E
+0595F6B74
+093917D65
+0807C818A
+07F8A8C87
+087776E73
+06C7F9093
+17C766B65
+200860080
+200100020
+200111647
+200FFB829
+200FE49BF
+200FFFD83
+200122B78
+200029587
+2000000F1
+200FF96B5
+2FDE00200
+305140800
+07A878B8E
+09C8C7670
+064657691
+0716B6766
+074727374
+089908D80
+053657A81
+0A3A7885E
+0767D817F
+093938376
+05B5C647C
+05F5C5A5A
+07B776D63
+08985827E
+06273888D
+087897A66
+075757474
+0808C867B
+0565B5E6B
+04C4E5154
+0807F6E57
+08E7E777A
+07987979B
+06C6E7276
+056555F6C
+06964615C
+0535F6A6D
+044454A4E
+06B6E6451
+093726264
+0A0A4A9A9
+0545A7695
+04F505565
+0705D504E
+058637279
+053515356
+0646A675C
+08F6F5B5C
+0ACAAA6A3
+0575F7FA1
+059718086
+08C72544B
+07B7E8890
+08D918B81
+06A767A82
+06C625A5D
+09E8F7C72
+08489939D
+0586F8790
+09B8B6C55
+088868D97
+099A39F93
+0727C818A
+063656668
+08F826E64
+08C8F9091
+07F7F7F7E
+09D9D9184
+07F7B8290
+08B8E8D87
+0928B8687
+070839598
+066676868
+072726D67
+09491877B
+0959C9A97
+07C787A87
+086848380
+0A2948A88
+0768DA4AB
+0555C676D
+068675E56
+080838079
+07E77767A
+084878885
+087838080
+0888A8B8B
+086878787
+05F6A7A84
+075726961
+0626E7271
+0785D5055
+084909791
+088827C7C
+06A79878D
+095847166
+068758997
+07E7A7168
+057666F70
+07F634E4C
+073818E90
+08A7D716B
+05D6F848F
+08D7D685A
+06C75848F
+06F6F6D6B
+054627177
+07B6A574E
+051627682
+0927A5E4D
+04C638195
+07A6C584A
+077797B7C
+0525A6874
+0505C6B77
+0766B5C51
+03A4A6173
+0977E5B3F
+040577994
+06F625041
+07A787471
+0424F6475
+0565B6671
+068655F59
+040475562
+08F80654B
+048567087
+07067594B
+0686A6E71
+0454E5A65
+066686C71
+05051575F
+053525150
+0807A6C5D
+05B616D7A
+07671685F
+04D566572
+14E4D4C4C
 FFFFFFFFF
diff -ruN a/tests/cases/stalls.0.out.hex b/tests/cases/stalls.0.out.hex
--- a/tests/cases/stalls.0.out.hex
+++ b/tests/cases/stalls.0.out.hex
@@ -786,4 +786,34 @@
 08000800080008000
 08000800080008000
 18000800080008000
+20000000000040001
+2FFFFA8400010EB89
+2FFFFFF60FFFEE8EF
+20002B3EA0011D30F
+3FFFF9D0E00000044
+20000000000050001
+2FFFFAA3F001119DF
+2FFFFFD2AFFFE0154
+20002BFE70012316A
+3FFFF957100000114
+20000000000060001
+2FFFFAD4E0010F50B
+2FFFFFEBBFFFEAE00
+2000244BC0011E87F
+3FFFF994600000089
+20000000000070001
+2FFFFB0AD00111E8F
+2FFFFFCD8FFFDEE2B
+200035101001236E3
+3FFFF93C300000137
+20000000000080001
+2FFFFB3980010EB33
+200000000FFFF4A87
+20001CAC40011D8CF
+3FFFF9CF900000000
+20000000000090001
+2FFFFB82900111647
+2FFFFFD83FFFE49BF
+20002958700122B78
+3FFFF96B5000000F1
 FFFFFFFFFFFFFFFFF
