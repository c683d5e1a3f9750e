# deliberate test bug: beat 0 entering the output FIFO no longer clears output_stall
--- a/build/eco1/src/rtl/rpu_egress.sv
+++ b/build/eco1/src/rtl/rpu_egress.sv
@@ -213,7 +213,7 @@
     if (rst) begin
       output_stall <= 1'b0;
     end else if (lead_first) begin
-      output_stall <= stall_seen;
+      output_stall <= output_stall || stall_seen;
     end else if (stall_seen) begin
       output_stall <= 1'b1;
     end
