--- a/tb/keener_rfc_tb.sv
+++ b/tb/keener_rfc_tb.sv
@@ -23,6 +23,11 @@
 
   localparam int CASE_BEATS = 1 << 18;
 
+  // Tile budgets of the plan's section Performance, in core_clk cycles in
+  // both speed grades
+  localparam int TILE_BUDGET = 11000;
+  localparam int BACKGROUND_TILE_BUDGET = 600;
+
   logic         core_clk = 1'b0;
   logic         reg_clk = 1'b0;
   logic         core_rst_n = 1'b1;
@@ -377,6 +382,9 @@
     if (first_tile_bursts <= 48)
       report_error("the next window was not fetched during the first tile");
     $display("FIGURE tile_cycles %0d", (cycles + 1) / 3);
+    if ((cycles + 1) / 3 > TILE_BUDGET)
+      report_error($sformatf("all-foreground tile of %0d cycles, over the budget of %0d", (cycles + 1) / 3,
+                             TILE_BUDGET));
     $display("FIGURE workload_start_ns %0d", longint'(u_memory.first_frame_read_ns));
     $display("FIGURE workload_end_ns %0d", longint'(u_stream.tile_end_ns[3]) + 1);
     print_memory_summary();
@@ -410,6 +418,9 @@
     end
     cycles = u_stream.tile_end_cycle[3] - u_stream.tile_end_cycle[0];
     $display("FIGURE background_tile_cycles %0d", (cycles + 1) / 3);
+    if ((cycles + 1) / 3 > BACKGROUND_TILE_BUDGET)
+      report_error($sformatf("background tile of %0d cycles, over the budget of %0d", (cycles + 1) / 3,
+                             BACKGROUND_TILE_BUDGET));
 
     // Begin each tile's foreground at a different word, the rows 28 to 31 among them
     $display("  tiles with foreground in one or two words");
