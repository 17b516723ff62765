--- a/rtl/cma_counter_step.sv
+++ b/rtl/cma_counter_step.sv
@@ -6,20 +6,57 @@
   output logic [15:0] next
 );
 
+  // Step each weight by flipping bits, with the flip conditions from parallel-prefix AND trees
+  // A step of +2 flips bit i (i >= 1) when bits i-1 to 1 are all one, and a step of -1 flips bit i
+  // when bits i-1 to 0 are all zero. Each condition is the AND of a prefix of the word, built in
+  // four levels of two-input ANDs (Kogge-Stone), so that no carry ripples through the word: at
+  // 100 MHz the ripple of full adders that synthesis made of value + 2 took most of the cycle on
+  // the slice's same-word add loop. The levels are kept as wires, so that synthesis, which does not
+  // see the wire round the macro to din0, can't fold the trees back into a chain.
+  (* keep *) logic [14:0] ones [0:4];   // ones[4][k]: bits k+1 to 1 of value are all one
+  (* keep *) logic [15:0] zeros [0:4];  // zeros[4][k]: bits k to 0 of value are all zero
+
+  assign ones[0] = value[15:1];
+  assign zeros[0] = ~value;
+
+  for (genvar level = 1; level <= 4; level++) begin : g_prefix
+    localparam int SPAN = 1 << (level - 1);
+    for (genvar k = 0; k < 15; k++) begin : g_ones
+      if (k >= SPAN) begin : g_and
+        assign ones[level][k] = ones[level-1][k] & ones[level-1][k-SPAN];
+      end else begin : g_pass
+        assign ones[level][k] = ones[level-1][k];
+      end
+    end
+    for (genvar k = 0; k < 16; k++) begin : g_zeros
+      if (k >= SPAN) begin : g_and
+        assign zeros[level][k] = zeros[level-1][k] & zeros[level-1][k-SPAN];
+      end else begin : g_pass
+        assign zeros[level][k] = zeros[level-1][k];
+      end
+    end
+  end
+
   logic [15:0] incremented;
   logic [15:0] decremented;
   logic        at_top;
   logic        at_bottom;
 
-  // Add each weight as a constant step
-  // Two constant steps settle faster than one adder with a selected operand,
-  // which matters on the slice's path round the macro to din0.
-  assign incremented = value + 16'd2;
-  assign decremented = value - 16'd1;
-
-  // Find the ends of the signed range from the value alone
-  assign at_top = value[15:1] == 15'h3FFF;
-  assign at_bottom = value == 16'h8000;
+  assign incremented[0] = value[0];
+  assign incremented[1] = ~value[1];
+  for (genvar i = 2; i < 16; i++) begin : g_increment
+    assign incremented[i] = value[i] ^ ones[4][i-2];
+  end
+
+  assign decremented[0] = ~value[0];
+  for (genvar i = 1; i < 16; i++) begin : g_decrement
+    assign decremented[i] = value[i] ^ zeros[4][i-1];
+  end
+
+  // Find the ends of the signed range from the same prefix terms: 0x7FFE and 0x7FFF step to
+  // 0x7FFF, and 0x8000 stays
+  assign at_top = ~value[15] & ones[4][13];
+  assign at_bottom = value[15] & zeros[4][14];
 
   // Select the step and saturate
   always_comb begin
