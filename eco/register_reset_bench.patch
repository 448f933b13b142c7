--- a/tb/keener_rfc_tb.sv
+++ b/tb/keener_rfc_tb.sv
@@ -966,6 +966,25 @@
     u_register.end_access();
     if (expected_beats.size() > 20 && (!value[BUSY] || value[DONE] || value[RLAST_ERROR]))
       report_error($sformatf("STATUS %h in mid frame after register reset, expected BUSY without RLAST_ERROR", value));
+
+    // Reset after the edge that registers reg_req, with reg_req low when the
+    // domain leaves reset: the abandoned access is not served again, so
+    // reg_ack stays low for longer than an access takes
+    $display("  register reset after reg_req is registered, with reg_req low at release");
+    u_register.begin_access(1'b1, FRAME_WIDTH, 32'd77);
+    @(posedge reg_clk);
+    #3.1;
+    reg_rst_n = 1'b0;
+    u_register.abandon();
+    repeat (6)
+      @(posedge reg_clk);
+    #4.3;
+    reg_rst_n = 1'b1;
+    repeat (16) begin
+      @(posedge reg_clk);
+      if (reg_ack)
+        report_error("reg_ack high after a register reset, with reg_req low since the reset");
+    end
     finish_frame(1'b0, 1'b0, 150);
   endtask
 
