diff -ruN a/rtl/cma.sv b/rtl/cma.sv
--- a/rtl/cma.sv	2026-12-21 18:20:41.068986492 +0000
+++ b/rtl/cma.sv	2026-12-21 18:20:59.867885262 +0000
@@ -53,6 +53,7 @@
 
   // Ingest
   logic                                        frame_swap;
+  logic                                        frame_marker;
   logic [HITS_PER_FRAME-1:0][INDEX_WIDTH-1:0] current_index;
   logic [HITS_PER_FRAME-1:0][TIME_WIDTH-1:0]  current_time;
   logic [COUNT_WIDTH-1:0]                      current_count;
@@ -124,6 +125,7 @@
     .active_window (active_window),
     .region_change (region_change),
     .frame_swap    (frame_swap),
+    .frame_marker  (frame_marker),
     .excess_count  (excess_count),
     .readout_busy  (readout_busy),
     .held          (held),
@@ -146,6 +148,7 @@
     .hold              (hold),
     .clearing          (clearing),
     .frame_swap        (frame_swap),
+    .frame_marker      (frame_marker),
     .held              (held),
     .current_index     (current_index),
     .current_time      (current_time),
diff -ruN a/rtl/cma_ingest.sv b/rtl/cma_ingest.sv
--- a/rtl/cma_ingest.sv	2026-12-21 18:20:41.070681994 +0000
+++ b/rtl/cma_ingest.sv	2026-12-21 18:20:59.867297816 +0000
@@ -20,6 +20,7 @@
   input  logic                                        hold,
   input  logic                                        clearing,
   output logic                                        frame_swap,
+  output logic                                        frame_marker,
   output logic                                        held,
 
   output logic [HITS_PER_FRAME-1:0][INDEX_WIDTH-1:0] current_index,
@@ -202,6 +203,17 @@
     end
   end
 
+  // Register the swap for the frame count
+  // This flop repeats settling on purpose, so that the long route to the
+  // register file does not load the lane decisions.
+  always_ff @(posedge clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      frame_marker <= 1'b0;
+    end else begin
+      frame_marker <= frame_swap;
+    end
+  end
+
   // Select the entries written this cycle
   always_comb begin
     for (int i = 0; i < HITS_PER_FRAME; i++) begin
diff -ruN a/rtl/cma_register_block.sv b/rtl/cma_register_block.sv
--- a/rtl/cma_register_block.sv	2026-12-21 18:20:41.071026291 +0000
+++ b/rtl/cma_register_block.sv	2026-12-21 18:20:59.867633921 +0000
@@ -23,6 +23,7 @@
   output logic [TIME_WIDTH-1:0] active_window,
   output logic                  region_change,
   input  logic                  frame_swap,
+  input  logic                  frame_marker,
   input  logic [1:0]            excess_count,
 
   input  logic                  readout_busy,
@@ -76,6 +77,7 @@
     .active_window     (active_window),
     .region_change     (region_change),
     .frame_swap        (frame_swap),
+    .frame_marker      (frame_marker),
     .excess_count      (excess_count),
     .readout_busy      (readout_busy),
     .held              (held),
diff -ruN a/rtl/cma_register_file.sv b/rtl/cma_register_file.sv
--- a/rtl/cma_register_file.sv	2026-12-21 18:20:41.071097509 +0000
+++ b/rtl/cma_register_file.sv	2026-12-21 18:20:59.868188494 +0000
@@ -22,6 +22,7 @@
   output logic [TIME_WIDTH-1:0] active_window,
   output logic                  region_change,
   input  logic                  frame_swap,
+  input  logic                  frame_marker,
   input  logic [1:0]            excess_count,
 
   input  logic                  readout_busy,
@@ -30,13 +31,14 @@
   input  logic                  clearing
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h434D_4101;
+  localparam logic [31:0] IDENTIFIER = 32'h434D_4102;
   localparam logic [15:2] ADDRESS_ID = 14'h0000;
   localparam logic [15:2] ADDRESS_CTRL = 14'h0001;
   localparam logic [15:2] ADDRESS_STATUS = 14'h0002;
   localparam logic [15:2] ADDRESS_REGION = 14'h0003;
   localparam logic [15:2] ADDRESS_WINDOW = 14'h0004;
   localparam logic [15:2] ADDRESS_EXCESS = 14'h0005;
+  localparam logic [15:2] ADDRESS_FRAMES = 14'h0006;
   localparam logic [TIME_WIDTH-1:0] WINDOW_RESET = '1;
 
   logic request_seen;
@@ -49,6 +51,7 @@
   logic write_region;
   logic write_window;
   logic write_excess;
+  logic write_frames;
   logic read_clk;
   logic [31:0] read_value;
 
@@ -67,6 +70,12 @@
   logic excess_clk;
   logic [3:0] status;
 
+  logic frames_pending;
+  logic [31:0] frames;
+  logic [32:0] frames_sum;
+  logic frames_load;
+  logic frames_clk;
+
   // Synchronize the request and the register-side reset
   // The reset is taken after its own synchronizer, so that even a short
   // reg_rst_n pulse clears the clk side for at least a reg_clk cycle.
@@ -110,6 +119,7 @@
   assign write_region = write && held_addr == ADDRESS_REGION;
   assign write_window = write && held_addr == ADDRESS_WINDOW;
   assign write_excess = write && held_addr == ADDRESS_EXCESS;
+  assign write_frames = write && held_addr == ADDRESS_FRAMES;
 
   // Control register and start pulse
   always_ff @(posedge clk or negedge core_reset_n) begin
@@ -230,6 +240,43 @@
     end
   end
 
+  // Register the frame marker
+  // The pulse comes across the die from the ingest, so it is given a whole
+  // cycle before it reaches the counter.
+  always_ff @(posedge clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      frames_pending <= 1'b0;
+    end else begin
+      frames_pending <= frame_marker;
+    end
+  end
+
+  // Count frame markers with saturation
+  // A write clears the count, and a marker that arrives in the same cycle is
+  // counted after the clear.
+  assign frames_sum = {1'b0, frames} + {32'b0, frames_pending};
+  assign frames_load = write_frames || frames_pending;
+
+  cma_clock_gate u_frames_gate (
+    .clk         (clk),
+    .enable      (frames_load),
+    .reset_n     (core_reset_n),
+    .scan_enable (scan_enable),
+    .gated_clk   (frames_clk)
+  );
+
+  always_ff @(posedge frames_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      frames <= '0;
+    end else if (write_frames) begin
+      frames <= {31'b0, frames_pending};
+    end else if (frames_sum[32]) begin
+      frames <= '1;
+    end else begin
+      frames <= frames_sum[31:0];
+    end
+  end
+
   // Select the read value
   always_comb begin
     case (held_addr)
@@ -239,6 +286,7 @@
       ADDRESS_REGION: read_value = {18'b0, staged_region[11:6], 2'b0, staged_region[5:0]};
       ADDRESS_WINDOW: read_value = {{(32 - TIME_WIDTH){1'b0}}, staged_window};
       ADDRESS_EXCESS: read_value = excess;
+      ADDRESS_FRAMES: read_value = frames;
       default: read_value = '0;
     endcase
   end
