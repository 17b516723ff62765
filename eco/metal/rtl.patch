diff -ruN a/rtl/cma_register_file.sv b/rtl/cma_register_file.sv
--- a/rtl/cma_register_file.sv	2026-12-21 23:10:00.412529980 +0000
+++ b/rtl/cma_register_file.sv	2026-12-21 23:10:16.969111120 +0000
@@ -31,7 +31,7 @@
   input  logic                  clearing
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h434D_4102;
+  localparam logic [31:0] IDENTIFIER = 32'h434D_4103;
   localparam logic [15:2] ADDRESS_ID = 14'h0000;
   localparam logic [15:2] ADDRESS_CTRL = 14'h0001;
   localparam logic [15:2] ADDRESS_STATUS = 14'h0002;
@@ -69,6 +69,7 @@
   logic excess_load;
   logic excess_clk;
   logic [3:0] status;
+  logic pending;
 
   logic frames_pending;
   logic [31:0] frames;
@@ -277,12 +278,18 @@
     end
   end
 
+  // Flag a written region or window that is not in effect yet
+  // region_change already equals the region compare in every cycle, so only
+  // the window is compared here. Both copies take their reset values on the
+  // core reset, and the register-side reset leaves them as they are.
+  assign pending = region_change || staged_window != active_window;
+
   // Select the read value
   always_comb begin
     case (held_addr)
       ADDRESS_ID: read_value = IDENTIFIER;
       ADDRESS_CTRL: read_value = {31'b0, hold};
-      ADDRESS_STATUS: read_value = {28'b0, status};
+      ADDRESS_STATUS: read_value = {27'b0, pending, status};
       ADDRESS_REGION: read_value = {18'b0, staged_region[11:6], 2'b0, staged_region[5:0]};
       ADDRESS_WINDOW: read_value = {{(32 - TIME_WIDTH){1'b0}}, staged_window};
       ADDRESS_EXCESS: read_value = excess;
