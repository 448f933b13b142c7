diff -u a/tb/axi_memory_model.sv b/tb/axi_memory_model.sv
--- a/tb/axi_memory_model.sv
+++ b/tb/axi_memory_model.sv
@@ -23,6 +23,8 @@
     int     beats;
     longint ready_cycle;
     bit     frame_read;
+    bit     examined;
+    int     fault_beat;
   } burst_t;
 
   // Settings written by the test
@@ -33,6 +35,18 @@
   int     gap_max = 0;
   int     error_frame_beat = -1;
   logic [1:0] error_response = 2'b10;
+
+  // RLAST faults, each on the burst that holds the chosen window or model beat (counted from 1, as error_frame_beat).
+  // An early fault raises RLAST on the burst's last beat but one, a dropped fault lowers it on the last beat. A held
+  // fault waits with rvalid low until the test sets rlast_fault_release.
+  int     rlast_window_beat = -1;
+  bit     rlast_window_early = 0;
+  int     rlast_model_beat = -1;
+  bit     rlast_model_early = 0;
+  bit     rlast_fault_error = 0;
+  bit     rlast_fault_hold = 0;
+  bit     rlast_fault_release = 0;
+
   bit     model_reads_allowed = 0;
   bit     frame_reads_allowed = 0;
   longint model_base = 0;
@@ -48,6 +62,10 @@
   int     frame_beats = 0;
   int     boundary_splits = 0;
   int     errors_sent = 0;
+  int     rlast_faults_sent = 0;
+  bit     rlast_fault_waiting = 0;
+  realtime rlast_fault_ns = -1.0;
+  realtime last_beat_ns = -1.0;
   realtime first_frame_read_ns = -1.0;
   int     cycles_out_of_reset = 0;
 
@@ -112,6 +130,8 @@
     burst.beats = int'(arlen) + 1;
     burst.ready_cycle = cycle + latency + random_below(latency_spread + 1);
     burst.frame_read = frame_hit && !model_hit;
+    burst.examined = 0;
+    burst.fault_beat = -1;
     pending.push_back(burst);
     outstanding++;
     if (outstanding > outstanding_peak)
@@ -120,13 +140,55 @@
       report_error($sformatf("%0d bursts outstanding, at most 16 allowed", outstanding));
   endfunction
 
+  // Place a chosen RLAST fault on the burst whose first beat comes up next
+  function automatic void choose_fault();
+    int first;
+    int chosen;
+    bit early;
+    int beats;
+    string fault;
+    string kind;
+    pending[0].examined = 1;
+    beats = pending[0].beats;
+    first = (pending[0].frame_read ? frame_beats : model_beats) + 1;
+    chosen = pending[0].frame_read ? rlast_window_beat : rlast_model_beat;
+    early = pending[0].frame_read ? rlast_window_early : rlast_model_early;
+    if (chosen < first || chosen >= first + beats)
+      return;
+
+    // Move an early fault off a burst of one beat to the next burst
+    if (early && beats < 2)
+      chosen = first + beats;
+    else begin
+      pending[0].fault_beat = early ? beats - 2 : beats - 1;
+      chosen = -1;
+      fault = "dropped";
+      if (early)
+        fault = "raised early";
+      kind = "model";
+      if (pending[0].frame_read)
+        kind = "window";
+      $display("  memory: RLAST %s on the %s burst at %h of %0d beats", fault, kind, 32'(pending[0].address), beats);
+    end
+    if (pending[0].frame_read)
+      rlast_window_beat = chosen;
+    else
+      rlast_model_beat = chosen;
+  endfunction
+
   function automatic void present_beat();
     longint address;
+    bit fault;
     address = pending[0].address + 16 * beat_index;
+    fault = beat_index == pending[0].fault_beat;
     rdata <= read_word(address);
-    rlast <= beat_index == pending[0].beats - 1;
+    rlast <= (beat_index == pending[0].beats - 1) != fault;
     rresp <= 2'b00;
     rvalid_q <= 1'b1;
+    if (fault && rlast_fault_error) begin
+      rresp <= error_response;
+      errors_sent++;
+    end
     if (pending[0].frame_read) begin
       frame_beats++;
       if (frame_beats == error_frame_beat) begin
@@ -146,6 +208,7 @@
       beat_index = 0;
       gap_left = 0;
       address_waiting = 0;
+      rlast_fault_waiting = 0;
       cycles_out_of_reset = 0;
       last_burst_end = -1;
       arready_q <= 1'b1;
@@ -172,9 +235,16 @@
       held_size = arsize;
       held_burst = arburst;
 
-      // Retire a transferred beat
+      // Retire a transferred beat by the burst's own count, since a fault moves rlast
       if (rvalid && rready) begin
-        if (rlast) begin
+        last_beat_ns = $realtime;
+        if (beat_index == pending[0].fault_beat) begin
+          rlast_faults_sent++;
+          rlast_fault_ns = $realtime;
+          rlast_fault_waiting = 0;
+          rlast_fault_release = 0;
+        end
+        if (beat_index == pending[0].beats - 1) begin
           void'(pending.pop_front());
           outstanding--;
           beat_index = 0;
@@ -196,7 +266,16 @@
           gap_left--;
           rvalid_q <= 1'b0;
         end else if (pending.size() > 0 && cycle >= pending[0].ready_cycle) begin
-          present_beat();
+          if (beat_index == 0 && !pending[0].examined)
+            choose_fault();
+
+          // Hold a faulty beat back until the test releases it
+          if (rlast_fault_hold && beat_index == pending[0].fault_beat && !rlast_fault_release) begin
+            rlast_fault_waiting = 1;
+            rvalid_q <= 1'b0;
+          end else begin
+            present_beat();
+          end
         end else begin
           rvalid_q <= 1'b0;
         end
diff -u a/tb/keener_rfc_tb.sv b/tb/keener_rfc_tb.sv
--- a/tb/keener_rfc_tb.sv
+++ b/tb/keener_rfc_tb.sv
@@ -19,6 +19,7 @@
   localparam int BUSY = 0;
   localparam int DONE = 1;
   localparam int AXI_ERROR = 2;
+  localparam int RLAST_ERROR = 5;
 
   localparam int CASE_BEATS = 1 << 18;
 
@@ -182,8 +183,8 @@
       report_error($sformatf("%s: register %0d reads %h, expected %h", what, address, value, expected));
   endtask
 
-  function automatic logic [31:0] status_word(bit busy, bit done, bit axi_error, bit model_valid);
-    return {27'h0, 1'b0, model_valid, axi_error, done, busy};
+  function automatic logic [31:0] status_word(bit busy, bit done, bit axi_error, bit model_valid, bit rlast_error);
+    return {26'h0, rlast_error, 1'b0, model_valid, axi_error, done, busy};
   endfunction
 
   // Frame sequence
@@ -227,7 +228,7 @@
   endtask
 
   // Wait for every expected beat, then check STATUS and TILE_COUNT
-  task automatic finish_frame(input bit axi_error_expected, input int timeout_us);
+  task automatic finish_frame(input bit axi_error_expected, input bit rlast_error_expected, input int timeout_us);
     realtime limit;
     logic [31:0] status;
     limit = $realtime + 1000.0 * timeout_us;
@@ -240,9 +241,9 @@
     read_register(STATUS, status);
     while (!status[DONE] && $realtime < limit)
       read_register(STATUS, status);
-    if (status !== status_word(1'b0, 1'b1, axi_error_expected, 1'b1))
+    if (status !== status_word(1'b0, 1'b1, axi_error_expected, 1'b1, rlast_error_expected))
       report_error($sformatf("STATUS %h at the end of the frame, expected %h", status,
-                             status_word(1'b0, 1'b1, axi_error_expected, 1'b1)));
+                             status_word(1'b0, 1'b1, axi_error_expected, 1'b1, rlast_error_expected)));
     expect_register(TILE_COUNT, 32'(frame_tiles), "tiles at the end of the frame");
     u_memory.frame_reads_allowed = 0;
     u_memory.model_reads_allowed = 0;
@@ -290,6 +291,8 @@
     $display("  memory: %0d bursts, %0d frame beats, %0d model beats, peak %0d outstanding, %0d 4 KB splits, %0d errors sent",
              u_memory.bursts, u_memory.frame_beats, u_memory.model_beats, u_memory.outstanding_peak,
              u_memory.boundary_splits, u_memory.errors_sent);
+    if (u_memory.rlast_faults_sent > 0)
+      $display("  memory: %0d RLAST faults sent", u_memory.rlast_faults_sent);
   endfunction
 
   // Overwrite the own pixels of one tile with background
@@ -332,7 +335,7 @@
         first_tile_bursts = u_memory.frame_bursts;
       end
     join_none
-    finish_frame(1'b0, 120);
+    finish_frame(1'b0, 1'b0, 120);
     if (u_stream.tile_end_cycle.size() < 4) begin
       report_error("fewer than four tiles ended");
       return;
@@ -368,7 +371,7 @@
     u_memory.latency = 100;
     configure(frame, 0);
     start_frame(frame, 0, 1'b1);
-    finish_frame(1'b0, 60);
+    finish_frame(1'b0, 1'b0, 60);
     if (u_stream.tile_end_cycle.size() < 4) begin
       report_error("fewer than four tiles ended");
       return;
@@ -388,7 +391,7 @@
     end
     configure(frame, 0);
     start_frame(frame, 0, 1'b0);
-    finish_frame(1'b0, 60);
+    finish_frame(1'b0, 1'b0, 60);
     print_memory_summary();
   endtask
 
@@ -433,7 +436,7 @@
     guard_frame(frame, 256);
     configure(frame, model_base);
     start_frame(frame, model_base, 1'b1);
-    finish_frame(1'b0, 200);
+    finish_frame(1'b0, 1'b0, 200);
 
     // Small frames with a new model, then the same model kept
     model_base = 32'h0002_0000 + 16 * random_below(256);
@@ -444,7 +447,7 @@
       guard_frame(frame, 64);
       configure(frame, model_base);
       start_frame(frame, model_base, index == 0);
-      finish_frame(1'b0, 100);
+      finish_frame(1'b0, 1'b0, 100);
     end
     print_memory_summary();
   endtask
@@ -471,7 +474,7 @@
         report_error("a side or corner of the window has no probe beyond it");
     if (probe_background_count == 0)
       report_error("no probe reads background");
-    finish_frame(1'b0, 100);
+    finish_frame(1'b0, 1'b0, 100);
   endtask
 
   // Rows across 4 KB boundaries and the 64 MB boundary, a width of 32k + 33 and a height of 32k + 34, with guarded
@@ -487,7 +490,7 @@
     u_memory.arready_wait_percent = 10;
     configure(frame, 0);
     start_frame(frame, 0, 1'b1);
-    finish_frame(1'b0, 100);
+    finish_frame(1'b0, 1'b0, 100);
     if (u_memory.boundary_splits == 0)
       report_error("no window row was split at a 4 KB boundary");
     print_memory_summary();
@@ -506,16 +509,73 @@
     u_stream.long_stall_max = 700;
     configure(frame, 0);
     start_frame(frame, 0, 1'b1);
-    finish_frame(1'b0, 200);
+    finish_frame(1'b0, 1'b0, 200);
     $display("  %0d long stalls, the longest %0d cycles", u_stream.long_stalls, u_stream.longest_stall);
     if (u_stream.long_stalls < 3 || u_stream.longest_stall < 300)
       report_error("fewer than three stalls of 300 cycles or more");
   endtask
 
-  // Read-data gaps, arready wait states and error responses over background and mixed tiles
+  // Check that a start has cleared the error bits
+  task automatic expect_started();
+    logic [31:0] status;
+    read_register(STATUS, status);
+    if (!status[BUSY] || status[AXI_ERROR] || status[RLAST_ERROR])
+      report_error($sformatf("STATUS %h after a start, expected BUSY without AXI_ERROR and RLAST_ERROR", status));
+  endtask
+
+  // Hold the faulty beat back and read STATUS until it waits, then release it and read STATUS from the second edge
+  // after its transfer. RLAST_ERROR, and AXI_ERROR with it when the beat also has an error response, must be clear
+  // in every read before and set in the read after.
+  task automatic check_rlast_rise(input bit axi_error_too, input int timeout_us);
+    realtime limit;
+    realtime began;
+    int faults;
+    int reads;
+    logic [31:0] status;
+    string bits;
+    limit = $realtime + 1000.0 * timeout_us;
+    faults = u_memory.rlast_faults_sent;
+    bits = "RLAST_ERROR";
+    if (axi_error_too)
+      bits = "RLAST_ERROR and AXI_ERROR";
+    u_memory.rlast_fault_hold = 1;
+
+    // Read STATUS while the faulty beat has not been transferred
+    reads = 0;
+    do begin
+      read_register(STATUS, status);
+      reads++;
+      if (status[RLAST_ERROR] || (axi_error_too && status[AXI_ERROR]))
+        report_error($sformatf("STATUS %h before the faulty beat, expected %s clear", status, bits));
+    end while (!u_memory.rlast_fault_waiting && $realtime < limit);
+    if (!u_memory.rlast_fault_waiting) begin
+      report_error("the burst with the RLAST fault never came up");
+      u_memory.rlast_fault_hold = 0;
+      return;
+    end
+
+    // Release it and read from the second edge after its transfer
+    u_memory.rlast_fault_release = 1;
+    while (u_memory.rlast_faults_sent == faults && $realtime < limit)
+      @(posedge core_clk);
+    while ($realtime < u_memory.rlast_fault_ns + 2.0 * core_period_ns - 0.01)
+      @(posedge core_clk);
+    began = $realtime;
+    read_register(STATUS, status);
+    if (u_memory.rlast_faults_sent != faults + 1)
+      report_error("the faulty beat was not transferred after its release");
+    else if (!status[RLAST_ERROR] || (axi_error_too && !status[AXI_ERROR]))
+      report_error($sformatf("STATUS %h in a read begun %0.2f ns after the faulty beat, expected %s set", status,
+                             began - u_memory.rlast_fault_ns, bits));
+    $display("  %s clear in %0d reads before the faulty beat at %0.1f ns, STATUS %h in a read begun %0.2f ns later",
+             bits, reads, u_memory.rlast_fault_ns, status, began - u_memory.rlast_fault_ns);
+    u_memory.rlast_fault_hold = 0;
+  endtask
+
+  // Read-data gaps, arready wait states, error responses and RLAST faults over background and mixed tiles
   task automatic test_gaps();
     frame_t frame;
-    logic [31:0] status;
+    frame_t model_only;
     frame = make_frame(32'h0001_0000, 224, 98, 65);
     reference::write_random_model(0, MODEL_MIXED);
     reference::write_random_frame(frame, 25, 10, 8000);
@@ -527,25 +587,63 @@
     u_memory.arready_wait_percent = 30;
     u_memory.gap_percent = 8;
     u_memory.gap_max = 100;
+
+    // Set AXI_ERROR by SLVERR, and RLAST_ERROR by RLAST raised early on a model burst
+    $display("  SLVERR beat, and RLAST early on a model burst");
     u_memory.error_frame_beat = random_range(20, 250);
     u_memory.error_response = 2'b10;
+    u_memory.rlast_model_beat = u_memory.model_beats + random_range(200, 1800);
+    u_memory.rlast_model_early = 1;
     configure(frame, 0);
     start_frame(frame, 0, 1'b1);
-    finish_frame(1'b1, 300);
+    check_rlast_rise(1'b0, 100);
+    finish_frame(1'b1, 1'b1, 300);
     if (u_memory.errors_sent != 1)
       report_error("the SLVERR beat was not sent");
 
-    // Clear AXI_ERROR at the next start, then set it by DECERR
-    u_memory.error_frame_beat = u_memory.frame_beats + 400;
+    // Clear both at the next start, then set both by one DECERR beat with RLAST dropped on a window burst
+    $display("  DECERR beat with RLAST dropped on a window burst");
+    u_memory.error_frame_beat = -1;
     u_memory.error_response = 2'b11;
+    u_memory.rlast_fault_error = 1;
+    u_memory.rlast_window_beat = u_memory.frame_beats + random_range(300, 2000);
+    u_memory.rlast_window_early = 0;
     start_frame(frame, 0, 1'b0);
-    read_register(STATUS, status);
-    if (status[AXI_ERROR] || !status[BUSY])
-      report_error($sformatf("STATUS %h after a start, expected BUSY without AXI_ERROR", status));
-    finish_frame(1'b1, 300);
+    expect_started();
+    check_rlast_rise(1'b1, 100);
+    finish_frame(1'b1, 1'b1, 300);
+    u_memory.rlast_fault_error = 0;
     if (u_memory.errors_sent != 2)
       report_error("the DECERR beat was not sent");
+
+    // Drop RLAST on the last beat of a model load alone, the frame's last read beat, which DONE follows
+    $display("  RLAST dropped on the last beat of a model load in a frame of width 0");
+    model_only = make_frame(32'h0001_0000, 224, 0, 65);
+    u_memory.rlast_model_beat = u_memory.model_beats + 2048;
+    u_memory.rlast_model_early = 0;
+    configure(model_only, 0);
+    start_frame(model_only, 0, 1'b1);
+    expect_started();
+    check_rlast_rise(1'b0, 50);
+    finish_frame(1'b0, 1'b1, 50);
+    if (u_memory.rlast_fault_ns != u_memory.last_beat_ns)
+      report_error("the beat with RLAST dropped was not the last beat of the model load");
+
+    // Raise RLAST early on a window burst, then clear RLAST_ERROR by a core reset
+    $display("  RLAST early on a window burst, then a core reset");
+    u_memory.rlast_window_beat = u_memory.frame_beats + random_range(300, 2000);
+    u_memory.rlast_window_early = 1;
+    configure(frame, 0);
+    start_frame(frame, 0, 1'b0);
+    expect_started();
+    check_rlast_rise(1'b0, 100);
+    finish_frame(1'b0, 1'b1, 300);
+    if (u_memory.rlast_faults_sent != 4)
+      report_error($sformatf("%0d RLAST faults sent, expected 4", u_memory.rlast_faults_sent));
     print_memory_summary();
+    assert_core_reset();
+    release_core_reset_after(10);
+    expect_register(STATUS, 32'h0, "STATUS after a core reset with RLAST_ERROR set");
   endtask
 
   // Core reset alone: during a walk, between reg_ack and reg_req falling, and before an access
@@ -632,7 +730,7 @@
     end
     configure(dense, 0);
     start_frame(dense, 0, 1'b1);
-    finish_frame(1'b0, 60);
+    finish_frame(1'b0, 1'b0, 60);
 
     // Access in the first cycle after a reset, then a whole frame
     $display("  access in the first cycle after a core reset, then a new frame");
@@ -645,7 +743,7 @@
     expect_register(MODEL_BASE, 32'h0000_8000, "MODEL_BASE written in the first cycle after core reset");
     configure(frame, 32'h0000_8000);
     start_frame(frame, 32'h0000_8000, 1'b0);
-    finish_frame(1'b0, 150);
+    finish_frame(1'b0, 1'b0, 150);
   endtask
 
   // Register reset alone, in mid access and mid frame
@@ -699,9 +797,9 @@
     u_register.wait_ack_high(seen);
     value = reg_rdata;
     u_register.end_access();
-    if (expected_beats.size() > 20 && (!value[BUSY] || value[DONE]))
-      report_error($sformatf("STATUS %h in mid frame after register reset, expected BUSY", value));
-    finish_frame(1'b0, 150);
+    if (expected_beats.size() > 20 && (!value[BUSY] || value[DONE] || value[RLAST_ERROR]))
+      report_error($sformatf("STATUS %h in mid frame after register reset, expected BUSY without RLAST_ERROR", value));
+    finish_frame(1'b0, 1'b0, 150);
   endtask
 
   // Reset values, read-back, unmapped addresses, START while BUSY, config during a frame, model loads
@@ -748,8 +846,8 @@
     frame = make_frame(32'h0001_0000, 128, 0, 5);
     configure(frame, 32'h0000_8000);
     start_frame(frame, 32'h0000_8000, 1'b1);
-    expect_register(STATUS, status_word(1'b1, 1'b0, 1'b0, 1'b0), "STATUS during a model load");
-    finish_frame(1'b0, 20);
+    expect_register(STATUS, status_word(1'b1, 1'b0, 1'b0, 1'b0, 1'b0), "STATUS during a model load");
+    finish_frame(1'b0, 1'b0, 20);
 
     // START while BUSY and new configuration during a frame
     $display("  START while BUSY and configuration writes during a frame");
@@ -768,19 +866,19 @@
     expect_register(FRAME_WIDTH, 32'd40, "FRAME_WIDTH written during a frame");
     expect_register(FRAME_HEIGHT, 32'd20, "FRAME_HEIGHT written during a frame");
     expect_register(MODEL_BASE, 32'h0004_0000, "MODEL_BASE written during a frame");
-    expect_register(STATUS, status_word(1'b1, 1'b0, 1'b0, 1'b1), "STATUS during a frame");
-    finish_frame(1'b0, 100);
+    expect_register(STATUS, status_word(1'b1, 1'b0, 1'b0, 1'b1, 1'b0), "STATUS during a frame");
+    finish_frame(1'b0, 1'b0, 100);
 
     // Next start takes the new configuration and keeps the loaded model
     $display("  new configuration at the next start, model kept");
     start_frame(next_frame, 32'h0004_0000, 1'b0);
-    finish_frame(1'b0, 100);
+    finish_frame(1'b0, 1'b0, 100);
 
     // LOAD_MODEL loads the new model
     $display("  LOAD_MODEL");
     start_frame(next_frame, 32'h0004_0000, 1'b1);
-    expect_register(STATUS, status_word(1'b1, 1'b0, 1'b0, 1'b0), "STATUS during a LOAD_MODEL start");
-    finish_frame(1'b0, 100);
+    expect_register(STATUS, status_word(1'b1, 1'b0, 1'b0, 1'b0, 1'b0), "STATUS during a LOAD_MODEL start");
+    finish_frame(1'b0, 1'b0, 100);
 
     // Core reset clears MODEL_VALID, so the next start reloads
     $display("  core reset clears MODEL_VALID");
@@ -790,7 +888,7 @@
     expect_register(STATUS, 32'h0, "STATUS after core reset");
     configure(next_frame, 32'h0004_0000);
     start_frame(next_frame, 32'h0004_0000, 1'b0);
-    finish_frame(1'b0, 100);
+    finish_frame(1'b0, 1'b0, 100);
   endtask
 
   // Committed cases, against their expected stream and the bench's prediction
@@ -849,7 +947,7 @@
       end
       configure(frame, longint'(settings[4]));
       write_register(CONTROL, 32'h3);
-      finish_frame(1'b0, 400);
+      finish_frame(1'b0, 1'b0, 400);
     end
   endtask
 
