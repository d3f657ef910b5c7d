diff -ruN a/rtl/sarm_regs.sv b/rtl/sarm_regs.sv
--- a/rtl/sarm_regs.sv
+++ b/rtl/sarm_regs.sv
@@ -116,6 +116,7 @@
   logic              init_busy_q;
   logic              reinit_start_q;
   logic              inject_arm_q;
+  logic              lock_q;
   logic [2:0]        trip_record_q;
   logic [31:0]       trip_first_q;
 
@@ -137,6 +138,7 @@
   logic [3:0]        limit_word;
   logic              length_error;
   logic              ctrl_error;
+  logic              lock_refusal;
   logic              error;
   logic              write_any;
   logic              write_ok;
@@ -207,10 +209,13 @@
                    && ((access_wdata[0] && !access_wdata[1])
                     || (access_wdata[2] && (enable_q || access_wdata[0])));
 
+  // The lock refuses every write but a clear of the trip record
+  assign lock_refusal = lock_q && access_write && !sel_trip_record;
+
   // Every access is refused while the history is being cleared. The sweep
   // flag is taken from its register, which keeps the wire from the history
   // out of the answer path.
-  assign error = init_busy_q || (access_write && (length_error || ctrl_error));
+  assign error = init_busy_q || lock_refusal || (access_write && (length_error || ctrl_error));
 
   assign write_any = access_valid && access_write && !sel_coef;
   assign write_ok  = write_any && !error;
@@ -297,6 +302,15 @@
     end
   end
 
+  // Configuration lock, cleared only by a core reset
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_q <= 1'b0;
+    end else if (write_ok && sel_ctrl && access_wdata[3]) begin
+      lock_q <= 1'b1;
+    end
+  end
+
   // ==========================================================================
   // Classes and limits
   // ==========================================================================
@@ -421,8 +435,8 @@
   always_comb begin
     read_data = '0;
     case (access_addr)
-      WORD_CTRL:            read_data[1:0]  = {coef_valid_q, enable_q};
-      WORD_STATUS:          read_data[5:0]  = {pass_active, supervising, fault, coef_valid_q, 1'b0, enable_q};
+      WORD_CTRL:            read_data[3:0]  = {lock_q, 1'b0, coef_valid_q, enable_q};
+      WORD_STATUS:          read_data[6:0]  = {lock_q, pass_active, supervising, fault, coef_valid_q, 1'b0, enable_q};
       WORD_SHIFT:           read_data       = {10'd0, shift_q[17:12], 2'd0, shift_q[11:6], 2'd0, shift_q[5:0]};
       WORD_K:               read_data[14:0] = k_q;
       WORD_INTERVAL_LEN:    read_data[5:0]  = interval_len_q;
@@ -457,8 +471,10 @@
   // Answer and coefficient access
   // ==========================================================================
 
-  // A coefficient access is answered later by coef_done
-  assign coef_req   = access_valid && sel_coef && !init_busy_q;
+  // A coefficient access is answered later by coef_done, and one that the
+  // lock refuses never reaches the store. The request leaves out the range
+  // checks, which no coefficient address has, to keep them off the answer path.
+  assign coef_req   = access_valid && sel_coef && !init_busy_q && !lock_refusal;
   assign coef_write = access_write;
   assign coef_index = access_addr[12:0];
   assign coef_wdata = access_wdata[15:0];
