# deliberate test bug: a stall is taken from tready low alone, without tvalid
--- a/build/eco1/src/rtl/rpu_egress.sv
+++ b/build/eco1/src/rtl/rpu_egress.sv
@@ -204,7 +204,7 @@
   logic stall_seen;
   logic lead_first;
 
-  assign stall_seen = m_axis_tvalid && !m_axis_tready;
+  assign stall_seen = !m_axis_tready;
   assign lead_first = lead_push && lead_beat == 3'd0;
 
   // Clocked ahead of the gate: both terms are low whenever the gate is
