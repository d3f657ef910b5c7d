--- a/rtl/sarm_opstore.sv
+++ b/rtl/sarm_opstore.sv
@@ -56,6 +56,20 @@
   // multiplexer of every flop.
   logic [1:0][63:0][2:0][23:0] slot_data;
 
+  // breakdown: operand slot gates, 384 gates clocked in every cycle, 0.665 mW
+  // Each bank's slot gates sit behind a gate of their own, which opens only
+  // while that bank writes an operand.
+  logic [BANKS-1:0] bank_clk;
+
+  for (genvar b = 0; b < BANKS; b++) begin : g_bank_gate
+    sarm_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (opw_valid[b]),
+      .test_enable (scan_en),
+      .gated_clk   (bank_clk[b])
+    );
+  end
+
   for (genvar c = 0; c < 2; c++) begin : g_copy
     for (genvar b = 0; b < BANKS; b++) begin : g_bank
       for (genvar k = 0; k < TERMS_PER_BANK; k++) begin : g_term
@@ -70,7 +84,7 @@
                        && (write_copy == 1'(c));
 
           sarm_clock_gate u_gate (
-            .clk         (clk),
+            .clk         (bank_clk[b]),
             .enable      (write),
             .test_enable (scan_en),
             .gated_clk   (slot_clk)
