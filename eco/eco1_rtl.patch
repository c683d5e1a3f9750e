diff --git a/rtl/rpu_egress.sv b/rtl/rpu_egress.sv
index dc84fdc..22e3dee 100644
--- a/rtl/rpu_egress.sv
+++ b/rtl/rpu_egress.sv
@@ -196,12 +196,35 @@ module rpu_egress
     end
   end
 
+  // ---------------------------------------------------------------
+  // Output stall
+  // ---------------------------------------------------------------
+
+  logic output_stall;
+  logic stall_seen;
+  logic lead_first;
+
+  assign stall_seen = m_axis_tvalid && !m_axis_tready;
+  assign lead_first = lead_push && lead_beat == 3'd0;
+
+  // Clocked ahead of the gate: both terms are low whenever the gate is
+  // closed. A stall in the cycle of beat 0 counts for the next packet.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      output_stall <= 1'b0;
+    end else if (lead_first) begin
+      output_stall <= stall_seen;
+    end else if (stall_seen) begin
+      output_stall <= 1'b1;
+    end
+  end
+
   // Beats 1 to 4 carry two sign-extended elements each
   assign pair = 2'(lead_beat - 3'd1);
 
   always_comb begin
     if (lead_beat == 3'd0) begin
-      lead_data = {lead_solve_cycles, 12'd0, sequence_count, 11'd0,
+      lead_data = {lead_solve_cycles, 12'd0, sequence_count, 10'd0, output_stall,
                    lead_solve_floor, lead_update_sat, lead_jacobian_sat,
                    dropped, lead_no_template};
     end else begin
