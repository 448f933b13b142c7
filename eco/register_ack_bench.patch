diff -u a/tb/keener_rfc_tb.sv b/tb/keener_rfc_tb.sv
--- a/tb/keener_rfc_tb.sv
+++ b/tb/keener_rfc_tb.sv
@@ -126,6 +126,7 @@
 
   // Run core_clk at the given period, and reg_clk at 10 ns with a phase unrelated to it
   real core_period_ns = 1.25;
+  real reg_period_ns = 10.0;
 
   initial begin
     void'($value$plusargs("period_ns=%f", core_period_ns));
@@ -134,7 +135,7 @@
 
   initial begin
     #2.37;
-    forever #5.0 reg_clk = ~reg_clk;
+    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
   end
 
   string  test_name = "workload";
@@ -144,6 +145,7 @@
   bit     model_valid_expected = 0;
   int     frame_tiles = 0;
   logic   reg_ack_before = 1'b0;
+  logic   core_rst_n_before = 1'b1;
   logic [67:0] case_beats [CASE_BEATS];
 
   // Check the handshake outputs in reset
@@ -158,14 +160,44 @@
     end
   end
 
+  // Accept reg_ack rising while core_rst_n is low only if core_rst_n was high at the edge before, because a core reset
+  // within one reg_clk cycle before reg_ack is first seen high may let the access complete.
   always @(posedge reg_clk) begin
     if (monitors_on && !reg_rst_n && reg_ack)
       report_error("reg_ack high in register reset");
-    if (monitors_on && !core_rst_n && reg_ack && !reg_ack_before)
+    if (monitors_on && !core_rst_n && !core_rst_n_before && reg_ack && !reg_ack_before)
       report_error("reg_ack rose in core reset");
     reg_ack_before <= reg_ack;
+    core_rst_n_before <= core_rst_n;
   end
 
+  // Watch reg_ack and reg_rdata as the master samples them
+  bit          ack_watch_on = 0;
+  int          reg_edges = 0;
+  realtime     reg_edge_ns = 0.0;
+  int          ack_rise_edge = 0;
+  realtime     ack_rise_ns = 0.0;
+  logic [31:0] reg_rdata_before = 32'h0;
+
+  always @(posedge reg_clk) begin
+    reg_edges++;
+    reg_edge_ns = $realtime;
+    if (ack_watch_on && reg_rst_n && !reg_ack && reg_rdata !== reg_rdata_before)
+      report_error($sformatf("reg_rdata changed from %h to %h with reg_ack low", reg_rdata_before, reg_rdata));
+    reg_rdata_before <= reg_rdata;
+  end
+
+  // Catch reg_ack pulses between edges
+  always @(posedge reg_ack) begin
+    ack_rise_edge = reg_edges;
+    ack_rise_ns = $realtime;
+  end
+
+  always @(negedge reg_ack)
+    if (ack_watch_on && reg_rst_n && reg_edges == ack_rise_edge)
+      report_error($sformatf("reg_ack rose at %0.3f ns and fell %0.3f ns later, with no reg_clk edge between",
+                             ack_rise_ns, $realtime - ack_rise_ns));
+
   // Register access
 
   task automatic write_register(input logic [3:0] address, input logic [31:0] data);
@@ -646,7 +678,94 @@
     expect_register(STATUS, 32'h0, "STATUS after a core reset with RLAST_ERROR set");
   endtask
 
-  // Core reset alone: during a walk, between reg_ack and reg_req falling, and before an access
+  // Assert the core reset 1.9 to 0.1 reg_clk periods before the edge at which reg_ack of a FRAME_WIDTH write or read
+  // is seen, timed from an undisturbed access of the same kind. Within one period of that edge the access may stand
+  // or be undone. Further back it must wait for the reset and be performed after it.
+  task automatic check_reset_before_ack();
+    logic [31:0] value;
+    logic [31:0] result;
+    logic [31:0] before_reset;
+    logic [31:0] after_reset;
+    realtime began_ns;
+    realtime fall_ns;
+    realtime seen_ns;
+    int edges;
+    bit seen;
+    bit is_write;
+    bit accepted;
+    string kind;
+    string outcome;
+    string expected;
+    ack_watch_on = 1;
+    for (int access = 0; access < 2; access++) begin
+      is_write = access == 0;
+      kind = is_write ? "write" : "read";
+      outcome = is_write ? "reads back" : "returned";
+      for (int lead = 19; lead > 0; lead--) begin
+        if (lead == 10)
+          continue;
+        value = 32'h5A00 + lead;
+
+        // Time an undisturbed access. Read ID, not FRAME_WIDTH, so that the read under test changes reg_rdata.
+        if (is_write) begin
+          u_register.begin_access(1'b1, FRAME_WIDTH, 32'hC300 + lead);
+        end else begin
+          write_register(FRAME_WIDTH, value);
+          u_register.begin_access(1'b0, ID, 32'h0);
+        end
+        began_ns = reg_edge_ns;
+        u_register.wait_ack_high(seen);
+        edges = $rtoi(($realtime - began_ns) / reg_period_ns + 0.5);
+        u_register.end_access();
+
+        // Repeat it with the core reset falling lead tenths of a period ahead of that edge, for five core_clk edges
+        u_register.begin_access(is_write, FRAME_WIDTH, value);
+        fall_ns = reg_edge_ns + (edges - lead / 10.0) * reg_period_ns;
+        seen_ns = 0.0;
+        fork
+          begin
+            #(fall_ns - $realtime);
+            core_rst_n = 1'b0;
+            model_valid_expected = 0;
+            repeat (5)
+              @(posedge core_clk);
+            #(0.61 * core_period_ns);
+            core_rst_n = 1'b1;
+          end
+          begin
+            u_register.wait_ack_high(seen);
+            seen_ns = $realtime;
+            result = reg_rdata;
+            u_register.end_access();
+          end
+        join
+        if (is_write)
+          read_register(FRAME_WIDTH, result);
+
+        // Judge the outcome by how long after the reset reg_ack was seen
+        before_reset = is_write ? 32'h0 : value;
+        after_reset = is_write ? value : 32'h0;
+        if (seen_ns < fall_ns) begin
+          accepted = result === before_reset;
+          expected = $sformatf("%h", before_reset);
+        end else if (seen_ns - fall_ns < reg_period_ns) begin
+          accepted = result === before_reset || result === after_reset;
+          expected = $sformatf("%h or %h", before_reset, after_reset);
+        end else begin
+          accepted = result === after_reset;
+          expected = $sformatf("%h", after_reset);
+        end
+        $display("  %s of %h, core_rst_n falling %0.1f periods before edge %0d: reg_ack seen %0.2f ns after it, %s %h",
+                 kind, value, lead / 10.0, edges, seen_ns - fall_ns, outcome, result);
+        if (!accepted)
+          report_error($sformatf("%s of %h with reg_ack seen %0.2f ns after core_rst_n fell: %s %h, expected %s",
+                                 kind, value, seen_ns - fall_ns, outcome, result, expected));
+      end
+    end
+    ack_watch_on = 0;
+  endtask
+
+  // Core reset alone: during a walk, between reg_ack and reg_req falling, before an access, and just before reg_ack
   task automatic test_core_reset();
     frame_t frame;
     frame_t dense;
@@ -744,6 +863,10 @@
     configure(frame, 32'h0000_8000);
     start_frame(frame, 32'h0000_8000, 1'b0);
     finish_frame(1'b0, 1'b0, 150);
+
+    // Reset in the last cycles before reg_ack
+    $display("  core resets before reg_ack of a write and a read");
+    check_reset_before_ack();
   endtask
 
   // Register reset alone, in mid access and mid frame
