--- a/rtl/sarm_bank.sv
+++ b/rtl/sarm_bank.sv
@@ -176,7 +176,8 @@
 
   assign sum = base + addend - subtrahend;
 
-  // A read-only micro-op writes back the old value, used after a correction
+  // A read-only micro-op writes back the old value after a correction, and
+  // after an uncorrectable read, so that its error is counted once
   always_comb begin
     if (write_sum_q) begin
       write_value = sum;
@@ -248,7 +249,7 @@
       ecc_corrected <= 1'b0;
       ecc_uncorrected <= 1'b0;
     end else begin
-      write_q <= apply_valid_q && (write_sum_q || write_zero_q || corrected_q);
+      write_q <= apply_valid_q && (write_sum_q || write_zero_q || corrected_q || uncorrectable_q);
       convert_pending_q <= apply_valid_q && convert_q;
       ecc_corrected <= apply_valid_q && corrected_q;
       ecc_uncorrected <= apply_valid_q && uncorrectable_q;
