--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -78,9 +78,13 @@
           end
         end
         ACKED: begin
+          // Follow the core reset at each edge while the request is high,
+          // so that reg_ack falls and rises only at reg_clk edges.
           if (!request_q) begin
             ack_q <= 1'b0;
             state <= DRAIN;
+          end else begin
+            ack_q <= core_reset_n;
           end
         end
         default: begin
@@ -101,6 +105,6 @@
     end
   end
 
-  assign reg_ack = ack_q & reset_n & core_reset_n;
+  assign reg_ack = ack_q & reset_n;
 
 endmodule
