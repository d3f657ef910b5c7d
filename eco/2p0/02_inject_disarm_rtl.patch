diff -ruN a/rtl/sarm.sv b/rtl/sarm.sv
--- a/rtl/sarm.sv
+++ b/rtl/sarm.sv
@@ -55,6 +55,7 @@
 
   // History control and status
   logic              reinit_start;
+  logic              inject_replace;
   logic              inject_arm;
   logic [2:0]        inject_bank;
   logic [9:0]        inject_addr;
@@ -139,6 +140,7 @@
     .cfg_class        (cfg_class),
     .cfg_limit        (cfg_limit),
     .reinit_start     (reinit_start),
+    .inject_replace   (inject_replace),
     .inject_arm       (inject_arm),
     .inject_bank      (inject_bank),
     .inject_addr      (inject_addr),
@@ -184,6 +186,7 @@
     .cfg_shift        (cfg_shift),
     .cfg_enable       (cfg_enable),
     .reinit_start     (reinit_start),
+    .inject_replace   (inject_replace),
     .inject_arm       (inject_arm),
     .inject_bank      (inject_bank),
     .inject_addr      (inject_addr),
diff -ruN a/rtl/sarm_bank.sv b/rtl/sarm_bank.sv
--- a/rtl/sarm_bank.sv
+++ b/rtl/sarm_bank.sv
@@ -23,6 +23,7 @@
   input  logic [1:0]  form,
   input  logic [5:0]  shift,
   input  logic [24:0] term,
+  input  logic        inject_replace,
   input  logic        inject_arm,
   input  logic [9:0]  inject_addr,
   input  logic [5:0]  inject_bit_a,
@@ -304,7 +305,7 @@
       armed_q <= 1'b0;
       inject_applied <= 1'b0;
     end else begin
-      armed_q <= inject_arm || (armed_q && !inject_hit);
+      armed_q <= inject_arm || (armed_q && !inject_hit && !inject_replace);
       inject_applied <= inject_hit;
     end
   end
diff -ruN a/rtl/sarm_control.sv b/rtl/sarm_control.sv
--- a/rtl/sarm_control.sv
+++ b/rtl/sarm_control.sv
@@ -37,6 +37,7 @@
   output logic [127:0]      cfg_class,
   output logic [5:0][47:0]  cfg_limit,
   output logic              reinit_start,
+  output logic              inject_replace,
   output logic              inject_arm,
   output logic [2:0]        inject_bank,
   output logic [9:0]        inject_addr,
@@ -171,6 +172,7 @@
     .cfg_ring6_len    (cfg_ring6_len),
     .cfg_shift        (cfg_shift),
     .reinit_start     (reinit_start),
+    .inject_replace   (inject_replace),
     .inject_arm       (inject_arm),
     .inject_bank      (inject_bank),
     .inject_addr      (inject_addr),
diff -ruN a/rtl/sarm_history.sv b/rtl/sarm_history.sv
--- a/rtl/sarm_history.sv
+++ b/rtl/sarm_history.sv
@@ -17,6 +17,7 @@
   input  logic [17:0]       cfg_shift,
   input  logic              cfg_enable,
   input  logic              reinit_start,
+  input  logic              inject_replace,
   input  logic              inject_arm,
   input  logic [2:0]        inject_bank,
   input  logic [9:0]        inject_addr,
@@ -179,6 +180,22 @@
                        write_sum, write_zero, capture_a, capture_b,
                        convert, form, shift};
 
+  // Injection setting; every accepted write disarms every bank and arms at
+  // most the one that it names. One pipe serves all banks, since copies of
+  // it would be equal.
+  logic replace_out;
+
+  sarm_pipe #(
+    .WIDTH (1),
+    .DEPTH (ARM_STAGES),
+    .RESET (1'b1)
+  ) u_replace (
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .data_in  (inject_replace),
+    .data_out (replace_out)
+  );
+
   for (genvar b = 0; b < 8; b++) begin : g_bank
     logic [1:0]                bank_valid;
     logic [BUS_STAGES-1:0]     bus_stage_valid;
@@ -286,6 +303,7 @@
       .form            (bank_fields[7:6]),
       .shift           (bank_fields[5:0]),
       .term            (bank_term),
+      .inject_replace  (replace_out),
       .inject_arm      (bank_arm),
       .inject_addr     (inject_addr_q),
       .inject_bit_a    (inject_bit_a_q),
diff -ruN a/rtl/sarm_regs.sv b/rtl/sarm_regs.sv
--- a/rtl/sarm_regs.sv
+++ b/rtl/sarm_regs.sv
@@ -29,6 +29,7 @@
   output logic [5:0]        cfg_ring6_len,
   output logic [17:0]       cfg_shift,
   output logic              reinit_start,
+  output logic              inject_replace,
   output logic              inject_arm,
   output logic [2:0]        inject_bank,
   output logic [9:0]        inject_addr,
@@ -74,6 +75,10 @@
   localparam logic [5:0]  RING_6MIN_RESET    = 6'(RING_6MIN_MAX);
   localparam int          COUNT_MAX          = 65535;
 
+  // A bank takes a new injection setting three cycles after its write, and
+  // its completion pulse arrives here four cycles after the injection
+  localparam logic [2:0]  INJECT_SETTLE      = 3'd7;
+
   // Word addresses
   localparam logic [13:0] WORD_CTRL            = REG_CTRL[15:2];
   localparam logic [13:0] WORD_STATUS          = REG_STATUS[15:2];
@@ -115,7 +120,10 @@
   logic [15:0]       uncorrected_q;
   logic              init_busy_q;
   logic              reinit_start_q;
+  logic              inject_replace_q;
   logic              inject_arm_q;
+  logic [2:0]        inject_settle_q;
+  logic              inject_complete;
   logic              lock_q;
   logic [2:0]        trip_record_q;
   logic [31:0]       trip_first_q;
@@ -285,23 +293,41 @@
         inject_bit_b_q  <= access_wdata[29:24];
         inject_double_q <= access_wdata[30];
         inject_armed_q  <= access_wdata[31];
-      end else if (inject_done) begin
+      end else if (inject_complete) begin
         inject_armed_q <= 1'b0;
       end
     end
   end
 
-  // Pulses to the history
+  // Pulses to the history. Every accepted ECC_INJECT write replaces the
+  // setting of every bank, armed or not.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      reinit_start_q <= 1'b0;
-      inject_arm_q   <= 1'b0;
+      reinit_start_q   <= 1'b0;
+      inject_replace_q <= 1'b0;
+      inject_arm_q     <= 1'b0;
     end else begin
-      reinit_start_q <= write_ok && sel_ctrl && access_wdata[2];
-      inject_arm_q   <= write_ok && sel_ecc_inject && access_wdata[31];
+      reinit_start_q   <= write_ok && sel_ctrl && access_wdata[2];
+      inject_replace_q <= write_ok && sel_ecc_inject;
+      inject_arm_q     <= write_ok && sel_ecc_inject && access_wdata[31];
     end
   end
 
+  // A completion within INJECT_SETTLE cycles of a write comes from an
+  // injection under the setting before it, so it is dropped and cannot clear
+  // the armed bit of the new one.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      inject_settle_q <= '0;
+    end else if (write_ok && sel_ecc_inject) begin
+      inject_settle_q <= INJECT_SETTLE;
+    end else if (inject_settle_q != '0) begin
+      inject_settle_q <= inject_settle_q - 3'd1;
+    end
+  end
+
+  assign inject_complete = inject_done && (inject_settle_q == '0);
+
   // Configuration lock, cleared only by a core reset
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -499,12 +525,13 @@
   assign cfg_class        = class_q;
   assign cfg_limit        = limit_q;
 
-  assign reinit_start  = reinit_start_q;
-  assign inject_arm    = inject_arm_q;
-  assign inject_addr   = inject_addr_q;
-  assign inject_bank   = inject_bank_q;
-  assign inject_bit_a  = inject_bit_a_q;
-  assign inject_bit_b  = inject_bit_b_q;
-  assign inject_double = inject_double_q;
+  assign reinit_start   = reinit_start_q;
+  assign inject_replace = inject_replace_q;
+  assign inject_arm     = inject_arm_q;
+  assign inject_addr    = inject_addr_q;
+  assign inject_bank    = inject_bank_q;
+  assign inject_bit_a   = inject_bit_a_q;
+  assign inject_bit_b   = inject_bit_b_q;
+  assign inject_double  = inject_double_q;
 
 endmodule
