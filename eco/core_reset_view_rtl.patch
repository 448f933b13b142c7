--- a/rtl/keener_rfc.sv
+++ b/rtl/keener_rfc.sv
@@ -38,6 +38,7 @@
   logic         logic_reset_n;
   logic         reg_reset_n;
   logic         core_reset_in_reg_n;
+  logic         core_reset_view_n;
 
   // register port crossing
   logic         request;
@@ -146,6 +147,16 @@
     .rst_out_n(core_reset_in_reg_n)
   );
 
+  // Resample the port's view of the core reset at reg_clk edges. The view
+  // asserts between edges, and a split read of it across the port's flops
+  // would hang the port or lose the access.
+  sync_2ff u_core_reset_view (
+    .clk     (reg_clk),
+    .reset   (1'b0),
+    .data_in (core_reset_in_reg_n),
+    .data_out(core_reset_view_n)
+  );
+
   // Register the core reset once for the top's own logic. The synchronizer
   // output itself resets the tree units and gates the handshake outputs, so
   // that the units are held in reset from the moment the pin falls.
@@ -157,7 +168,7 @@
   reg_port u_reg_port (
     .clk         (reg_clk),
     .reset_n     (reg_reset_n),
-    .core_reset_n(core_reset_in_reg_n),
+    .core_reset_n(core_reset_view_n),
     .reg_req     (reg_req),
     .reg_write   (reg_write),
     .reg_addr    (reg_addr),
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -84,7 +84,9 @@
             ack_q <= 1'b0;
             state <= DRAIN;
           end else begin
-            ack_q <= core_reset_n;
+            // The registered request lags the pin by a cycle, so the pin
+            // itself keeps reg_ack from rising again after reg_req falls.
+            ack_q <= core_reset_n && reg_req;
           end
         end
         default: begin
