# deliberate test bug: a stall in the cycle that beat 0 enters the output FIFO counts for that packet
--- a/build/eco1/src/rtl/rpu_egress.sv
+++ b/build/eco1/src/rtl/rpu_egress.sv
@@ -213,7 +213,7 @@
     if (rst) begin
       output_stall <= 1'b0;
     end else if (lead_first) begin
-      output_stall <= stall_seen;
+      output_stall <= 1'b0;
     end else if (stall_seen) begin
       output_stall <= 1'b1;
     end
@@ -224,7 +224,7 @@
 
   always_comb begin
     if (lead_beat == 3'd0) begin
-      lead_data = {lead_solve_cycles, 12'd0, sequence_count, 10'd0, output_stall,
+      lead_data = {lead_solve_cycles, 12'd0, sequence_count, 10'd0, output_stall || stall_seen,
                    lead_solve_floor, lead_update_sat, lead_jacobian_sat,
                    dropped, lead_no_template};
     end else begin
