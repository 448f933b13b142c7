--- a/tb/keener_rfc_tb.sv
+++ b/tb/keener_rfc_tb.sv
@@ -145,7 +145,7 @@
   bit     model_valid_expected = 0;
   int     frame_tiles = 0;
   logic   reg_ack_before = 1'b0;
-  logic   core_rst_n_before = 1'b1;
+  logic [2:0] core_rst_n_history = 3'b111;
   logic [67:0] case_beats [CASE_BEATS];
 
   // Check the handshake outputs in reset
@@ -160,15 +160,15 @@
     end
   end
 
-  // Accept reg_ack rising while core_rst_n is low only if core_rst_n was high at the edge before, because a core reset
-  // within one reg_clk cycle before reg_ack is first seen high may let the access complete.
+  // Accept reg_ack rising while core_rst_n is low only if core_rst_n was high at one of the three edges before, because
+  // a core reset within three reg_clk cycles before reg_ack is first seen high may let the access complete.
   always @(posedge reg_clk) begin
     if (monitors_on && !reg_rst_n && reg_ack)
       report_error("reg_ack high in register reset");
-    if (monitors_on && !core_rst_n && !core_rst_n_before && reg_ack && !reg_ack_before)
+    if (monitors_on && !core_rst_n && core_rst_n_history == 3'b000 && reg_ack && !reg_ack_before)
       report_error("reg_ack rose in core reset");
     reg_ack_before <= reg_ack;
-    core_rst_n_before <= core_rst_n;
+    core_rst_n_history <= {core_rst_n_history[1:0], core_rst_n};
   end
 
   // Watch reg_ack and reg_rdata as the master samples them
@@ -678,90 +678,117 @@
     expect_register(STATUS, 32'h0, "STATUS after a core reset with RLAST_ERROR set");
   endtask
 
-  // Assert the core reset 1.9 to 0.1 reg_clk periods before the edge at which reg_ack of a FRAME_WIDTH write or read
-  // is seen, timed from an undisturbed access of the same kind. Within one period of that edge the access may stand
-  // or be undone. Further back it must wait for the reset and be performed after it.
-  task automatic check_reset_before_ack();
-    logic [31:0] value;
+  // Access FRAME_WIDTH with core_rst_n falling ahead_ns before the edge at which reg_ack of an undisturbed access of
+  // the same kind is seen, and hold the reset for five core_clk edges. Within three reg_clk periods of the edge at
+  // which reg_ack is then seen, the access may stand or be undone. A reset further back must withhold reg_ack until
+  // the core leaves reset, and the access is performed after it.
+  task automatic access_under_reset(input bit is_write, input logic [31:0] value, input realtime ahead_ns);
     logic [31:0] result;
     logic [31:0] before_reset;
     logic [31:0] after_reset;
     realtime began_ns;
     realtime fall_ns;
+    realtime rise_ns;
     realtime seen_ns;
+    realtime window_ns;
     int edges;
     bit seen;
-    bit is_write;
     bit accepted;
     string kind;
     string outcome;
     string expected;
-    ack_watch_on = 1;
-    for (int access = 0; access < 2; access++) begin
-      is_write = access == 0;
-      kind = is_write ? "write" : "read";
-      outcome = is_write ? "reads back" : "returned";
-      for (int lead = 19; lead > 0; lead--) begin
-        if (lead == 10)
-          continue;
-        value = 32'h5A00 + lead;
-
-        // Time an undisturbed access. Read ID, not FRAME_WIDTH, so that the read under test changes reg_rdata.
-        if (is_write) begin
-          u_register.begin_access(1'b1, FRAME_WIDTH, 32'hC300 + lead);
-        end else begin
-          write_register(FRAME_WIDTH, value);
-          u_register.begin_access(1'b0, ID, 32'h0);
-        end
-        began_ns = reg_edge_ns;
+    kind = is_write ? "write" : "read";
+    outcome = is_write ? "reads back" : "returned";
+
+    // Time an undisturbed access. Read ID, not FRAME_WIDTH, so that the read under test changes reg_rdata.
+    if (is_write) begin
+      u_register.begin_access(1'b1, FRAME_WIDTH, value ^ 32'hFF00);
+    end else begin
+      write_register(FRAME_WIDTH, value);
+      u_register.begin_access(1'b0, ID, 32'h0);
+    end
+    began_ns = reg_edge_ns;
+    u_register.wait_ack_high(seen);
+    edges = $rtoi(($realtime - began_ns) / reg_period_ns + 0.5);
+    u_register.end_access();
+
+    // Repeat it under the reset
+    u_register.begin_access(is_write, FRAME_WIDTH, value);
+    fall_ns = reg_edge_ns + edges * reg_period_ns - ahead_ns;
+    if (fall_ns <= $realtime) begin
+      report_error($sformatf("an access of %0d edges leaves no room for a reset %0.3f ns ahead", edges, ahead_ns));
+      u_register.wait_ack_high(seen);
+      u_register.end_access();
+      return;
+    end
+    rise_ns = 0.0;
+    seen_ns = 0.0;
+    fork
+      begin
+        #(fall_ns - $realtime);
+        core_rst_n = 1'b0;
+        fall_ns = $realtime;
+        model_valid_expected = 0;
+        repeat (5)
+          @(posedge core_clk);
+        #(0.61 * core_period_ns);
+        core_rst_n = 1'b1;
+        rise_ns = $realtime;
+      end
+      begin
         u_register.wait_ack_high(seen);
-        edges = $rtoi(($realtime - began_ns) / reg_period_ns + 0.5);
+        seen_ns = $realtime;
+        result = reg_rdata;
         u_register.end_access();
-
-        // Repeat it with the core reset falling lead tenths of a period ahead of that edge, for five core_clk edges
-        u_register.begin_access(is_write, FRAME_WIDTH, value);
-        fall_ns = reg_edge_ns + (edges - lead / 10.0) * reg_period_ns;
-        seen_ns = 0.0;
-        fork
-          begin
-            #(fall_ns - $realtime);
-            core_rst_n = 1'b0;
-            model_valid_expected = 0;
-            repeat (5)
-              @(posedge core_clk);
-            #(0.61 * core_period_ns);
-            core_rst_n = 1'b1;
-          end
-          begin
-            u_register.wait_ack_high(seen);
-            seen_ns = $realtime;
-            result = reg_rdata;
-            u_register.end_access();
-          end
-        join
-        if (is_write)
-          read_register(FRAME_WIDTH, result);
-
-        // Judge the outcome by how long after the reset reg_ack was seen
-        before_reset = is_write ? 32'h0 : value;
-        after_reset = is_write ? value : 32'h0;
-        if (seen_ns < fall_ns) begin
-          accepted = result === before_reset;
-          expected = $sformatf("%h", before_reset);
-        end else if (seen_ns - fall_ns < reg_period_ns) begin
-          accepted = result === before_reset || result === after_reset;
-          expected = $sformatf("%h or %h", before_reset, after_reset);
-        end else begin
-          accepted = result === after_reset;
-          expected = $sformatf("%h", after_reset);
-        end
-        $display("  %s of %h, core_rst_n falling %0.1f periods before edge %0d: reg_ack seen %0.2f ns after it, %s %h",
-                 kind, value, lead / 10.0, edges, seen_ns - fall_ns, outcome, result);
-        if (!accepted)
-          report_error($sformatf("%s of %h with reg_ack seen %0.2f ns after core_rst_n fell: %s %h, expected %s",
-                                 kind, value, seen_ns - fall_ns, outcome, result, expected));
       end
-    end
+    join
+    if (is_write)
+      read_register(FRAME_WIDTH, result);
+    if (!seen)
+      return;
+
+    // Judge the outcome by how long after the reset reg_ack was seen. A reset in the same time step as the window's
+    // first edge may be taken by either side of it, so the window includes that edge.
+    window_ns = 3.0 * reg_period_ns + 0.001;
+    before_reset = is_write ? 32'h0 : value;
+    after_reset = is_write ? value : 32'h0;
+    if (seen_ns < fall_ns) begin
+      accepted = result === before_reset;
+      expected = $sformatf("%h", before_reset);
+    end else if (seen_ns - fall_ns <= window_ns) begin
+      accepted = result === before_reset || result === after_reset;
+      expected = $sformatf("%h or %h", before_reset, after_reset);
+    end else begin
+      accepted = result === after_reset;
+      expected = $sformatf("%h", after_reset);
+      if (seen_ns <= rise_ns)
+        report_error($sformatf("%s of %h: reg_ack seen at %0.3f ns, before core_rst_n rose at %0.3f ns", kind, value,
+                               seen_ns, rise_ns));
+    end
+    $display("  %s of %h, core_rst_n falling %0.3f ns before edge %0d: reg_ack seen %0.3f ns after it, %s %h", kind,
+             value, ahead_ns, edges, seen_ns - fall_ns, outcome, result);
+    if (!accepted)
+      report_error($sformatf("%s of %h with reg_ack seen %0.3f ns after core_rst_n fell: %s %h, expected %s", kind,
+                             value, seen_ns - fall_ns, outcome, result, expected));
+  endtask
+
+  // Assert the core reset 3.9 to 0.1 reg_clk periods before reg_ack of a write and of a read. Whole periods are left
+  // out, so that the reset falls between edges.
+  task automatic check_reset_before_ack();
+    ack_watch_on = 1;
+    for (int access = 0; access < 2; access++)
+      for (int lead = 39; lead > 0; lead--)
+        if (lead % 10 != 0)
+          access_under_reset(access == 0, 32'h5A00 + lead, lead * reg_period_ns / 10.0);
+    ack_watch_on = 0;
+  endtask
+
+  // Sweep the fall of core_rst_n in 10 ps steps over 100 ps either side of the edge the given number of periods
+  // before reg_ack is seen, with a write of FRAME_WIDTH read back each time
+  task automatic sweep_reset_across_edge(input int periods);
+    ack_watch_on = 1;
+    for (int step = -10; step <= 10; step++)
+      access_under_reset(1'b1, 32'h6B00 + 16 * periods + step + 10, periods * reg_period_ns + step * 0.010);
     ack_watch_on = 0;
   endtask
 
@@ -867,6 +894,12 @@
     // Reset in the last cycles before reg_ack
     $display("  core resets before reg_ack of a write and a read");
     check_reset_before_ack();
+
+    // Reset across the edges that take the acknowledge and bound the window
+    $display("  core resets across the edge at which the port takes the acknowledge");
+    sweep_reset_across_edge(1);
+    $display("  core resets across the edge three periods before reg_ack is seen");
+    sweep_reset_across_edge(3);
   endtask
 
   // Register reset alone, in mid access and mid frame
