# deliberate test bug: output_stall is sent in bit 6 of beat 0 instead of bit 5
--- a/build/eco1/src/rtl/rpu_egress.sv
+++ b/build/eco1/src/rtl/rpu_egress.sv
@@ -224,7 +224,7 @@
 
   always_comb begin
     if (lead_beat == 3'd0) begin
-      lead_data = {lead_solve_cycles, 12'd0, sequence_count, 10'd0, output_stall,
+      lead_data = {lead_solve_cycles, 12'd0, sequence_count, 9'd0, output_stall, 1'b0,
                    lead_solve_floor, lead_update_sat, lead_jacobian_sat,
                    dropped, lead_no_template};
     end else begin
