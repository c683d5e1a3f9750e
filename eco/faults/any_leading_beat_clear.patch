# deliberate test bug: every leading beat that enters the output FIFO clears output_stall, not beat 0 alone
--- a/build/eco1/src/rtl/rpu_egress.sv
+++ b/build/eco1/src/rtl/rpu_egress.sv
@@ -205,7 +205,7 @@
   logic lead_first;
 
   assign stall_seen = m_axis_tvalid && !m_axis_tready;
-  assign lead_first = lead_push && lead_beat == 3'd0;
+  assign lead_first = lead_push;
 
   // Clocked ahead of the gate: both terms are low whenever the gate is
   // closed. A stall in the cycle of beat 0 counts for the next packet.
