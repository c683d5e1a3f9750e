# deliberate test bug: a dropped frame clears output_stall, as a pixel reset that drops a frame would
--- a/build/eco1/src/rtl/rpu_egress.sv
+++ b/build/eco1/src/rtl/rpu_egress.sv
@@ -210,7 +210,7 @@
   // Clocked ahead of the gate: both terms are low whenever the gate is
   // closed. A stall in the cycle of beat 0 counts for the next packet.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || frame_dropped) begin
       output_stall <= 1'b0;
     end else if (lead_first) begin
       output_stall <= stall_seen;
