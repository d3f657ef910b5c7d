diff -ruN a/rtl/sarm.sv b/rtl/sarm.sv
--- a/rtl/sarm.sv
+++ b/rtl/sarm.sv
@@ -72,7 +72,7 @@
   logic [1:0]        copy_busy;
   logic              bnd_valid;
   logic              bnd_copy;
-  logic [15:0]       bnd_sequence;
+  logic [31:0]       bnd_sequence;
   logic [7:0]        opw_valid;
   logic [7:0][2:0]   opw_term;
   logic [7:0][1:0]   opw_form;
@@ -89,6 +89,11 @@
   logic              coef_done;
   logic [15:0]       coef_rdata;
 
+  // Frame word 0 for the trip record
+  logic              head_valid;
+  logic [2:0]        head_trip;
+  logic [31:0]       head_number;
+
   // ==========================================================================
   // Core reset
   // ==========================================================================
@@ -154,7 +159,10 @@
     .coef_wdata       (coef_wdata),
     .coef_abort       (coef_abort),
     .coef_done        (coef_done),
-    .coef_rdata       (coef_rdata)
+    .coef_rdata       (coef_rdata),
+    .head_valid       (head_valid),
+    .head_trip        (head_trip),
+    .head_number      (head_number)
   );
 
   // ==========================================================================
@@ -232,7 +240,10 @@
     .pass_active  (pass_active),
     .trip_flags   (trip_flags),
     .mrg_valid    (mrg_valid),
-    .mrg_data     (mrg_data)
+    .mrg_data     (mrg_data),
+    .head_valid   (head_valid),
+    .head_trip    (head_trip),
+    .head_number  (head_number)
   );
 
   // Chains are stitched after placement
diff -ruN a/rtl/sarm_ahb.sv b/rtl/sarm_ahb.sv
--- a/rtl/sarm_ahb.sv
+++ b/rtl/sarm_ahb.sv
@@ -94,12 +94,13 @@
   // Map and access checks
   assign in_coef  = ahb_haddr >= COEF_BASE;
   assign in_table = ahb_haddr >= REG_CLASS_BASE && ahb_haddr < TABLE_END;
-  assign in_plain = ahb_haddr <= REG_INTERVAL_COUNT;
+  assign in_plain = ahb_haddr <= REG_TRIP_FIRST;
 
   assign read_only = ahb_haddr == REG_STATUS
                   || ahb_haddr == REG_ECC_CORRECTED
                   || ahb_haddr == REG_ECC_UNCORRECTED
-                  || ahb_haddr == REG_INTERVAL_COUNT;
+                  || ahb_haddr == REG_INTERVAL_COUNT
+                  || ahb_haddr == REG_TRIP_FIRST;
 
   assign bad_access = ahb_hsize != HSIZE_WORD
                    || ahb_haddr[1:0] != 2'b00
diff -ruN a/rtl/sarm_compute.sv b/rtl/sarm_compute.sv
--- a/rtl/sarm_compute.sv
+++ b/rtl/sarm_compute.sv
@@ -14,7 +14,7 @@
   // Boundaries and operand writes
   input  logic              bnd_valid,
   input  logic              bnd_copy,
-  input  logic [15:0]       bnd_sequence,
+  input  logic [31:0]       bnd_sequence,
   input  logic [7:0]        opw_valid,
   input  logic [7:0][2:0]   opw_term,
   input  logic [7:0][1:0]   opw_form,
@@ -42,7 +42,10 @@
   output logic              pass_active,
   output logic [3:0]        trip_flags,
   output logic              mrg_valid,
-  output logic [31:0]       mrg_data
+  output logic [31:0]       mrg_data,
+  output logic              head_valid,
+  output logic [2:0]        head_trip,
+  output logic [31:0]       head_number
 );
 
   localparam int ROUND_BITS = $clog2(VOPS / LANES);
@@ -55,7 +58,7 @@
   logic [1:0][14:0]            set_k;
   logic [1:0][127:0]           set_class;
   logic [1:0][5:0][47:0]       set_limit;
-  logic [1:0][15:0]            set_sequence;
+  logic [1:0][31:0]            set_sequence;
   logic [1:0]                  set_armed;
   logic                        set_release;
   logic                        release_copy;
@@ -212,7 +215,10 @@
     .pass_active  (pass_active),
     .trip_flags   (trip_flags),
     .mrg_valid    (mrg_valid),
-    .mrg_data     (mrg_data)
+    .mrg_data     (mrg_data),
+    .head_valid   (head_valid),
+    .head_trip    (head_trip),
+    .head_number  (head_number)
   );
 
 endmodule
diff -ruN a/rtl/sarm_control.sv b/rtl/sarm_control.sv
--- a/rtl/sarm_control.sv
+++ b/rtl/sarm_control.sv
@@ -61,7 +61,12 @@
   output logic [15:0]       coef_wdata,
   output logic              coef_abort,
   input  logic              coef_done,
-  input  logic [15:0]       coef_rdata
+  input  logic [15:0]       coef_rdata,
+
+  // Frame word 0 for the trip record
+  input  logic              head_valid,
+  input  logic [2:0]        head_trip,
+  input  logic [31:0]       head_number
 );
 
   // Handshake
@@ -190,7 +195,10 @@
     .coef_wdata       (coef_wdata),
     .coef_abort       (coef_abort),
     .coef_done        (coef_done),
-    .coef_rdata       (coef_rdata)
+    .coef_rdata       (coef_rdata),
+    .head_valid       (head_valid),
+    .head_trip        (head_trip),
+    .head_number      (head_number)
   );
 
 endmodule
diff -ruN a/rtl/sarm_history.sv b/rtl/sarm_history.sv
--- a/rtl/sarm_history.sv
+++ b/rtl/sarm_history.sv
@@ -32,7 +32,7 @@
   input  logic [1:0]        copy_busy,
   output logic              bnd_valid,
   output logic              bnd_copy,
-  output logic [15:0]       bnd_sequence,
+  output logic [31:0]       bnd_sequence,
   output logic [7:0]        opw_valid,
   output logic [7:0][2:0]   opw_term,
   output logic [7:0][1:0]   opw_form,
diff -ruN a/rtl/sarm_history_seq.sv b/rtl/sarm_history_seq.sv
--- a/rtl/sarm_history_seq.sv
+++ b/rtl/sarm_history_seq.sv
@@ -25,7 +25,7 @@
   output logic [31:0] interval_count,
   output logic        bnd_valid,
   output logic        bnd_copy,
-  output logic [15:0] bnd_sequence,
+  output logic [31:0] bnd_sequence,
   output logic        sample_load,
   output logic        step_valid,
   output logic [2:0]  step,
@@ -180,7 +180,7 @@
   logic [5:0]  ring10_closing_q;
   logic [5:0]  ring6_closing_q;
   logic [17:0] shift_q;
-  logic [15:0] sequence_q;
+  logic [31:0] sequence_q;
 
   sarm_clock_gate u_boundary_gate (
     .clk         (clk),
@@ -196,7 +196,7 @@
     ring10_closing_q <= ring10_pointer_q;
     ring6_closing_q <= ring6_pointer_q;
     shift_q <= cfg_shift;
-    sequence_q <= count_q[15:0];
+    sequence_q <= count_q;
   end
 
   assign bnd_copy     = sequence_q[0];
diff -ruN a/rtl/sarm_margin.sv b/rtl/sarm_margin.sv
--- a/rtl/sarm_margin.sv
+++ b/rtl/sarm_margin.sv
@@ -22,7 +22,7 @@
   input  logic [1:0][14:0]             set_k,
   input  logic [1:0][127:0]            set_class,
   input  logic [1:0][5:0][47:0]        set_limit,
-  input  logic [1:0][15:0]             set_sequence,
+  input  logic [1:0][31:0]             set_sequence,
   input  logic [1:0]                   set_armed,
   output logic                         set_release,
   output logic                         release_copy,
@@ -35,7 +35,12 @@
   output logic                         pass_active,
   output logic [3:0]                   trip_flags,
   output logic                         mrg_valid,
-  output logic [31:0]                  mrg_data
+  output logic [31:0]                  mrg_data,
+
+  // Frame word 0 for the trip record
+  output logic                         head_valid,
+  output logic [2:0]                   head_trip,
+  output logic [31:0]                  head_number
 );
 
   localparam int GROUPS = LANES / 4;
@@ -283,7 +288,7 @@
   logic        release_q;
   logic        release_copy_q;
   logic        frame_armed_q;
-  logic [15:0] frame_sequence_q;
+  logic [31:0] frame_sequence_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -414,7 +419,7 @@
       3'd2:    frame_data = saturate(final_6min);
       3'd3:    frame_data = saturate(final_predictive);
       3'd4:    frame_data = {9'd0, final_vop_predictive, 1'b0, final_vop_6min, 1'b0, final_vop_10s};
-      default: frame_data = {frame_sequence_q, 12'd0, fault, frame_trip};
+      default: frame_data = {frame_sequence_q[15:0], 12'd0, fault, frame_trip};
     endcase
   end
 
@@ -435,6 +440,13 @@
   assign mrg_valid = mrg_valid_q;
   assign mrg_data  = mrg_data_q;
 
+  // Word 0 is on mrg_data while the word count reads 1. The sequence
+  // register is next loaded a whole pass later, so it still holds this
+  // frame's boundary.
+  assign head_valid  = frame_word_q == 3'd1;
+  assign head_trip   = mrg_data_q[2:0];
+  assign head_number = frame_sequence_q;
+
   // --------------------------------------------------------------------------
   // Activity
   // --------------------------------------------------------------------------
diff -ruN a/rtl/sarm_pass_seq.sv b/rtl/sarm_pass_seq.sv
--- a/rtl/sarm_pass_seq.sv
+++ b/rtl/sarm_pass_seq.sv
@@ -15,7 +15,7 @@
   // Boundaries and configuration
   input  logic                   bnd_valid,
   input  logic                   bnd_copy,
-  input  logic [15:0]            bnd_sequence,
+  input  logic [31:0]            bnd_sequence,
   input  logic                   cfg_enable,
   input  logic [14:0]            cfg_k,
   input  logic [127:0]           cfg_class,
@@ -27,7 +27,7 @@
   output logic [1:0][14:0]       set_k,
   output logic [1:0][127:0]      set_class,
   output logic [1:0][5:0][47:0]  set_limit,
-  output logic [1:0][15:0]       set_sequence,
+  output logic [1:0][31:0]       set_sequence,
   output logic [1:0]             set_armed,
   input  logic                   set_release,
   input  logic                   release_copy,
@@ -142,7 +142,7 @@
     logic [14:0]      k_q;
     logic [127:0]     class_q;
     logic [5:0][47:0] limit_q;
-    logic [15:0]      sequence_q;
+    logic [31:0]      sequence_q;
 
     assign capture = bnd_valid && (bnd_copy == 1'(c));
 
diff -ruN a/rtl/sarm_pkg.sv b/rtl/sarm_pkg.sv
--- a/rtl/sarm_pkg.sv
+++ b/rtl/sarm_pkg.sv
@@ -73,6 +73,8 @@
   localparam logic [15:0] REG_ECC_CORRECTED    = 16'h0028;
   localparam logic [15:0] REG_ECC_UNCORRECTED  = 16'h002C;
   localparam logic [15:0] REG_INTERVAL_COUNT   = 16'h0030;
+  localparam logic [15:0] REG_TRIP_RECORD      = 16'h0034;
+  localparam logic [15:0] REG_TRIP_FIRST       = 16'h0038;
   localparam logic [15:0] REG_CLASS_BASE       = 16'h0040;   // 4 words
   localparam logic [15:0] REG_LIMIT_BASE       = 16'h0050;   // 6 pairs, low word first
   localparam logic [15:0] COEF_BASE            = 16'h8000;   // 8,192 words
diff -ruN a/rtl/sarm_regs.sv b/rtl/sarm_regs.sv
--- a/rtl/sarm_regs.sv
+++ b/rtl/sarm_regs.sv
@@ -57,7 +57,12 @@
   output logic [15:0]       coef_wdata,
   output logic              coef_abort,
   input  logic              coef_done,
-  input  logic [15:0]       coef_rdata
+  input  logic [15:0]       coef_rdata,
+
+  // Frame word 0 for the trip record
+  input  logic              head_valid,
+  input  logic [2:0]        head_trip,
+  input  logic [31:0]       head_number
 );
 
   localparam int LIMITS = CLASSES * FORMS;
@@ -83,6 +88,8 @@
   localparam logic [13:0] WORD_ECC_CORRECTED   = REG_ECC_CORRECTED[15:2];
   localparam logic [13:0] WORD_ECC_UNCORRECTED = REG_ECC_UNCORRECTED[15:2];
   localparam logic [13:0] WORD_INTERVAL_COUNT  = REG_INTERVAL_COUNT[15:2];
+  localparam logic [13:0] WORD_TRIP_RECORD     = REG_TRIP_RECORD[15:2];
+  localparam logic [13:0] WORD_TRIP_FIRST      = REG_TRIP_FIRST[15:2];
   localparam logic [13:0] WORD_CLASS_BASE      = REG_CLASS_BASE[15:2];
   localparam logic [13:0] WORD_LIMIT_BASE      = REG_LIMIT_BASE[15:2];
 
@@ -109,6 +116,8 @@
   logic              init_busy_q;
   logic              reinit_start_q;
   logic              inject_arm_q;
+  logic [2:0]        trip_record_q;
+  logic [31:0]       trip_first_q;
 
   // Decode
   logic              sel_coef;
@@ -121,6 +130,7 @@
   logic              sel_ring10_len;
   logic              sel_ring6_len;
   logic              sel_ecc_inject;
+  logic              sel_trip_record;
   logic              sel_class;
   logic              sel_limit;
   logic [1:0]        class_word;
@@ -138,6 +148,10 @@
   logic [16:0]       corrected_sum;
   logic [16:0]       uncorrected_sum;
 
+  logic [2:0]        record_clear;
+  logic [2:0]        record_kept;
+  logic [2:0]        record_set;
+
   logic              setup_enable;
   logic              class_enable;
   logic              limit_enable;
@@ -161,6 +175,7 @@
   assign sel_ring10_len   = access_addr == WORD_RING_10S_LEN;
   assign sel_ring6_len    = access_addr == WORD_RING_6MIN_LEN;
   assign sel_ecc_inject   = access_addr == WORD_ECC_INJECT;
+  assign sel_trip_record  = access_addr == WORD_TRIP_RECORD;
   assign sel_class        = access_addr[13:2] == WORD_CLASS_BASE[13:2];
   assign sel_limit        = access_addr >= WORD_LIMIT_BASE && access_addr < WORD_LIMIT_BASE + 14'(2 * LIMITS);
 
@@ -377,6 +392,29 @@
   end
 
   // ==========================================================================
+  // Trip record
+  // ==========================================================================
+
+  assign record_clear = (write_ok && sel_trip_record) ? access_wdata[2:0] : 3'b000;
+  assign record_kept  = trip_record_q & ~record_clear;
+  assign record_set   = head_valid ? head_trip : 3'b000;
+
+  // A clear takes effect before a set in the same cycle, so the set wins, and
+  // a record that the clear empties takes the new boundary. A sweep leaves
+  // both registers as they are.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      trip_record_q <= '0;
+      trip_first_q  <= '0;
+    end else begin
+      trip_record_q <= record_kept | record_set;
+      if (record_kept == '0 && record_set != '0) begin
+        trip_first_q <= head_number;
+      end
+    end
+  end
+
+  // ==========================================================================
   // Read data
   // ==========================================================================
 
@@ -397,6 +435,8 @@
       WORD_ECC_CORRECTED:   read_data[15:0] = corrected_q;
       WORD_ECC_UNCORRECTED: read_data[15:0] = uncorrected_q;
       WORD_INTERVAL_COUNT:  read_data       = interval_count;
+      WORD_TRIP_RECORD:     read_data[2:0]  = trip_record_q;
+      WORD_TRIP_FIRST:      read_data       = (trip_record_q != '0) ? trip_first_q : '0;
       default: begin
         if (sel_class) begin
           read_data = class_q[class_word];
