diff --git a/rtl/control.sv b/rtl/control.sv
--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -11,6 +11,7 @@
   output logic [31:0] read_data,
   input  logic        model_done,
   input  logic        axi_error,
+  input  logic        rlast_error,
   input  logic        lockstep_error,
   input  logic        tile_sent,
   input  logic        frame_done,
@@ -40,6 +41,7 @@
   logic        busy;
   logic        done;
   logic        axi_error_flag;
+  logic        rlast_error_flag;
   logic        model_valid;
   logic        lockstep_flag;
   logic        model_loading;
@@ -79,7 +81,7 @@
   // Select read data
   always_comb begin
     case (hold_addr)
-      4'd1:    register_value = {27'd0, lockstep_flag, model_valid, axi_error_flag, done, busy};
+      4'd1:    register_value = {26'd0, rlast_error_flag, lockstep_flag, model_valid, axi_error_flag, done, busy};
       4'd2:    register_value = {frame_base_reg, 4'd0};
       4'd3:    register_value = {12'd0, frame_stride_reg, 4'd0};
       4'd4:    register_value = {16'd0, frame_width_reg};
@@ -139,6 +141,7 @@
       busy <= 1'b0;
       done <= 1'b0;
       axi_error_flag <= 1'b0;
+      rlast_error_flag <= 1'b0;
       model_valid <= 1'b0;
       lockstep_flag <= 1'b0;
       model_loading <= 1'b0;
@@ -155,6 +158,7 @@
         busy <= 1'b1;
         done <= 1'b0;
         axi_error_flag <= 1'b0;
+        rlast_error_flag <= 1'b0;
         lockstep_flag <= 1'b0;
         tile_count <= 16'd0;
         if (hold_wdata[1] || !model_valid) begin
@@ -165,6 +169,9 @@
         if (axi_error) begin
           axi_error_flag <= 1'b1;
         end
+        if (rlast_error) begin
+          rlast_error_flag <= 1'b1;
+        end
         if (lockstep_error) begin
           lockstep_flag <= 1'b1;
         end
diff --git a/rtl/keener_rfc.sv b/rtl/keener_rfc.sv
--- a/rtl/keener_rfc.sv
+++ b/rtl/keener_rfc.sv
@@ -58,6 +58,7 @@
   logic [27:0]  model_base;
   logic         model_done;
   logic         axi_error;
+  logic         rlast_error;
   logic         lockstep_error;
   logic         tile_sent;
   logic         frame_done;
@@ -182,6 +183,7 @@
     .read_data     (read_data),
     .model_done    (model_done),
     .axi_error     (axi_error),
+    .rlast_error   (rlast_error),
     .lockstep_error(lockstep_error),
     .tile_sent     (tile_sent),
     .frame_done    (frame_done),
@@ -216,6 +218,7 @@
     .m_axi_arready    (m_axi_arready),
     .m_axi_rdata      (m_axi_rdata),
     .m_axi_rresp      (m_axi_rresp),
+    .m_axi_rlast      (m_axi_rlast),
     .m_axi_rvalid     (m_axi_rvalid),
     .m_axi_rready     (m_axi_rready),
     .sram_free        (sram_free),
@@ -231,7 +234,8 @@
     .model_beat_valid (model_beat_valid),
     .model_beat_index (model_beat_index),
     .model_done       (model_done),
-    .axi_error        (axi_error)
+    .axi_error        (axi_error),
+    .rlast_error      (rlast_error)
   );
 
   // Staging
diff --git a/rtl/tile_fetcher.sv b/rtl/tile_fetcher.sv
--- a/rtl/tile_fetcher.sv
+++ b/rtl/tile_fetcher.sv
@@ -20,6 +20,7 @@
   input  logic         m_axi_arready,
   input  logic [127:0] m_axi_rdata,
   input  logic [1:0]   m_axi_rresp,
+  input  logic         m_axi_rlast,
   input  logic         m_axi_rvalid,
   output logic         m_axi_rready,
   input  logic [3:0]   sram_free,
@@ -35,7 +36,8 @@
   output logic         model_beat_valid,
   output logic [10:0]  model_beat_index,
   output logic         model_done,
-  output logic         axi_error
+  output logic         axi_error,
+  output logic         rlast_error
 );
 
   typedef enum logic [2:0] {
@@ -357,6 +359,7 @@
     .port_reset_n     (port_reset_n),
     .m_axi_rdata      (m_axi_rdata),
     .m_axi_rresp      (m_axi_rresp),
+    .m_axi_rlast      (m_axi_rlast),
     .m_axi_rvalid     (m_axi_rvalid),
     .m_axi_rready     (m_axi_rready),
     .destination_head (destination_head),
@@ -370,7 +373,8 @@
     .model_beat_valid (model_beat_valid),
     .model_beat_index (model_beat_index),
     .model_done       (model_done),
-    .axi_error        (axi_error)
+    .axi_error        (axi_error),
+    .rlast_error      (rlast_error)
   );
 
   assign fill_done = sequence_fill_done | read_fill_done;
diff --git a/rtl/tile_fetcher_read.sv b/rtl/tile_fetcher_read.sv
--- a/rtl/tile_fetcher_read.sv
+++ b/rtl/tile_fetcher_read.sv
@@ -6,6 +6,7 @@
   input  logic         port_reset_n,
   input  logic [127:0] m_axi_rdata,
   input  logic [1:0]   m_axi_rresp,
+  input  logic         m_axi_rlast,
   input  logic         m_axi_rvalid,
   output logic         m_axi_rready,
   input  logic [16:0]  destination_head,
@@ -19,12 +20,14 @@
   output logic         model_beat_valid,
   output logic [10:0]  model_beat_index,
   output logic         model_done,
-  output logic         axi_error
+  output logic         axi_error,
+  output logic         rlast_error
 );
 
   logic         beat_valid;
   logic [127:0] beat_data;
   logic         beat_error;
+  logic         beat_last;
   logic [3:0]   beat_count;
 
   logic         head_model;
@@ -57,6 +60,7 @@
   always_ff @(posedge clk) begin
     beat_data <= m_axi_rdata;
     beat_error <= m_axi_rresp[1];
+    beat_last <= m_axi_rlast;
   end
 
   // Place each beat by the head of the destination queue
@@ -104,7 +108,7 @@
   assign model_beat_valid = placed_valid && placed_model;
   assign model_beat_index = placed_destination;
 
-  // Report finished SRAMs and error responses
+  // Report finished SRAMs, error responses and RLAST mismatches
   always_comb begin
     fill_done = 4'd0;
     if (placed_sram_done) begin
@@ -114,4 +118,7 @@
 
   assign axi_error = beat_valid && beat_error;
 
+  // RLAST must agree with the burst's own count: high on its last beat only
+  assign rlast_error = place_valid && (beat_last != (beat_count == head_length));
+
 endmodule
