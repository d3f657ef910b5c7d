diff -ruN a/rtl/sarm_bank.sv b/rtl/sarm_bank.sv
--- a/rtl/sarm_bank.sv
+++ b/rtl/sarm_bank.sv
@@ -52,6 +52,7 @@
   ) u_sram (
     .clk       (clk),
     .rst_n     (rst_n),
+    .scan_en   (scan_en),
     .req_read  (read_valid),
     .req_write (write_q),
     .req_addr  (write_q ? last_addr_q : read_addr),
diff -ruN a/rtl/sarm_coef.sv b/rtl/sarm_coef.sv
--- a/rtl/sarm_coef.sv
+++ b/rtl/sarm_coef.sv
@@ -168,6 +168,7 @@
     sarm_sram u_sram (
       .clk       (clk),
       .rst_n     (rst_n),
+      .scan_en   (scan_en),
       .req_read  (stream_read[s] | direct_read[s]),
       .req_write (flush_write[s]),
       .req_addr  (address),
diff -ruN a/rtl/sarm_history.sv b/rtl/sarm_history.sv
--- a/rtl/sarm_history.sv
+++ b/rtl/sarm_history.sv
@@ -120,6 +120,7 @@
   // Outer-product unit
   // --------------------------------------------------------------------------
 
+  logic             term_valid;
   logic [7:0][24:0] term;
 
   sarm_outer_product u_outer_product (
@@ -130,6 +131,7 @@
     .sample     (smp_data),
     .step_valid (step_valid),
     .step       (step),
+    .term_valid (term_valid),
     .term       (term)
   );
 
@@ -170,6 +172,7 @@
   // --------------------------------------------------------------------------
 
   logic [37:0] bus_fields;
+  logic [37:0] bus_out;
 
   assign bus_fields = {read_addr, use_old, write_addr,
                        add_term, add_hold_a, add_hold_b, sub_hold_a,
@@ -177,14 +180,17 @@
                        convert, form, shift};
 
   for (genvar b = 0; b < 8; b++) begin : g_bank
-    logic [1:0]  bank_valid;
-    logic [37:0] bank_fields;
-    logic [24:0] bank_term;
-    logic        bank_arm;
-    logic        bank_operand_valid;
-    logic [28:0] bank_operand;
-    logic [2:0]  bank_events;
-    logic [28:0] operand_out;
+    logic [1:0]                bank_valid;
+    logic [BUS_STAGES-1:0]     bus_stage_valid;
+    logic [37:0]               bank_fields;
+    logic [TERM_STAGES-2:0]    term_stage_valid;
+    logic [24:0]               bank_term;
+    logic                      bank_arm;
+    logic                      bank_operand_valid;
+    logic [28:0]               bank_operand;
+    logic [2:0]                bank_events;
+    logic [OPERAND_STAGES-1:0] operand_stage_valid;
+    logic [28:0]               operand_out;
 
     // Micro-op broadcast
     sarm_pipe #(
@@ -192,31 +198,59 @@
       .DEPTH (BUS_STAGES),
       .RESET (1'b1)
     ) u_bus_valid (
-      .clk      (clk),
-      .rst_n    (rst_n),
-      .data_in  ({read_valid, modify_valid}),
-      .data_out (bank_valid)
-    );
+      .clk         (clk),
+      .rst_n       (rst_n),
+      .data_in     ({read_valid, modify_valid}),
+      .stage_valid (bus_stage_valid),
+      .data_out    (bank_valid)
+    );
+
+    // breakdown: micro-op bus stages, 76 registers, 0.36 mW
+    // The banks' bus stages are equal copies, which synthesis merges into one
+    // set. Bank 0 alone keeps them, so that one gate a stage clocks them,
+    // and every bank reads its output.
+    if (b == 0) begin : g_bus
+      sarm_pipe #(
+        .WIDTH (38),
+        .DEPTH (BUS_STAGES),
+        .GATED (1'b1)
+      ) u_bus (
+        .clk        (clk),
+        .rst_n      (rst_n),
+        .scan_en    (scan_en),
+        .stage_load ({bus_stage_valid[BUS_STAGES-2:0], read_valid | modify_valid}),
+        .data_in    (bus_fields),
+        .data_out   (bus_out)
+      );
+    end
 
+    assign bank_fields = bus_out;
+
+    // Term transport. The outer-product unit holds each term until the next
+    // one, so a stage that loads only on a new term holds what it would load.
     sarm_pipe #(
-      .WIDTH (38),
-      .DEPTH (BUS_STAGES)
-    ) u_bus (
-      .clk      (clk),
-      .rst_n    (rst_n),
-      .data_in  (bus_fields),
-      .data_out (bank_fields)
+      .WIDTH (1),
+      .DEPTH (TERM_STAGES - 1),
+      .RESET (1'b1)
+    ) u_term_valid (
+      .clk         (clk),
+      .rst_n       (rst_n),
+      .data_in     (term_valid),
+      .stage_valid (term_stage_valid)
     );
 
-    // Term transport
+    // breakdown: term transport stages, 400 registers, 1.83 mW
     sarm_pipe #(
       .WIDTH (25),
-      .DEPTH (TERM_STAGES)
+      .DEPTH (TERM_STAGES),
+      .GATED (1'b1)
     ) u_term (
-      .clk      (clk),
-      .rst_n    (rst_n),
-      .data_in  (term[b]),
-      .data_out (bank_term)
+      .clk        (clk),
+      .rst_n      (rst_n),
+      .scan_en    (scan_en),
+      .stage_load ({term_stage_valid[TERM_STAGES-2:0], term_valid}),
+      .data_in    (term[b]),
+      .data_out   (bank_term)
     );
 
     // Injection arm; the fields are held still from the arm onward
@@ -272,20 +306,25 @@
       .DEPTH (OPERAND_STAGES),
       .RESET (1'b1)
     ) u_operand_valid (
-      .clk      (clk),
-      .rst_n    (rst_n),
-      .data_in  (bank_operand_valid),
-      .data_out (opw_valid[b])
+      .clk         (clk),
+      .rst_n       (rst_n),
+      .data_in     (bank_operand_valid),
+      .stage_valid (operand_stage_valid),
+      .data_out    (opw_valid[b])
     );
 
+    // breakdown: operand path stages, 464 registers, 2.11 mW
     sarm_pipe #(
       .WIDTH (29),
-      .DEPTH (OPERAND_STAGES)
+      .DEPTH (OPERAND_STAGES),
+      .GATED (1'b1)
     ) u_operand (
-      .clk      (clk),
-      .rst_n    (rst_n),
-      .data_in  (bank_operand),
-      .data_out (operand_out)
+      .clk        (clk),
+      .rst_n      (rst_n),
+      .scan_en    (scan_en),
+      .stage_load ({operand_stage_valid[OPERAND_STAGES-2:0], bank_operand_valid}),
+      .data_in    (bank_operand),
+      .data_out   (operand_out)
     );
 
     assign opw_term[b] = operand_out[28:26];
diff -ruN a/rtl/sarm_history_seq.sv b/rtl/sarm_history_seq.sv
--- a/rtl/sarm_history_seq.sv
+++ b/rtl/sarm_history_seq.sv
@@ -533,6 +533,7 @@
   logic        read_valid_q;
   logic [9:0]  read_addr_q;
   logic        modify_valid_pipe;
+  logic [3:0]  modify_stage_valid;
   modify_t     modify_pipe;
   logic        boundary_mark_q;
 
@@ -611,20 +612,25 @@
     .DEPTH (4),
     .RESET (1'b1)
   ) u_modify_valid (
-    .clk      (clk),
-    .rst_n    (rst_n),
-    .data_in  (issue),
-    .data_out (modify_valid_pipe)
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .data_in     (issue),
+    .stage_valid (modify_stage_valid),
+    .data_out    (modify_valid_pipe)
   );
 
+  // breakdown: sequencer modify stages, 152 registers, 0.72 mW
   sarm_pipe #(
     .WIDTH ($bits(modify_t)),
-    .DEPTH (4)
+    .DEPTH (4),
+    .GATED (1'b1)
   ) u_modify (
-    .clk      (clk),
-    .rst_n    (rst_n),
-    .data_in  (next_modify),
-    .data_out (modify_pipe)
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .scan_en    (scan_en),
+    .stage_load ({modify_stage_valid[2:0], issue}),
+    .data_in    (next_modify),
+    .data_out   (modify_pipe)
   );
 
   assign read_valid   = read_valid_q;
diff -ruN a/rtl/sarm_outer_product.sv b/rtl/sarm_outer_product.sv
--- a/rtl/sarm_outer_product.sv
+++ b/rtl/sarm_outer_product.sv
@@ -10,6 +10,7 @@
   input  logic [191:0]     sample,
   input  logic             step_valid,
   input  logic [2:0]       step,
+  output logic             term_valid,
   output logic [7:0][24:0] term
 );
 
@@ -72,9 +73,11 @@
     if (!rst_n) begin
       factor_valid_q <= 1'b0;
       product_valid_q <= 1'b0;
+      term_valid <= 1'b0;
     end else begin
       factor_valid_q <= step_valid;
       product_valid_q <= factor_valid_q;
+      term_valid <= product_valid_q;
     end
   end
 
diff -ruN a/rtl/sarm_pipe.sv b/rtl/sarm_pipe.sv
--- a/rtl/sarm_pipe.sv
+++ b/rtl/sarm_pipe.sv
@@ -5,11 +5,15 @@
 module sarm_pipe #(
   parameter int WIDTH = 1,
   parameter int DEPTH = 1,
-  parameter bit RESET = 1'b0
+  parameter bit RESET = 1'b0,
+  parameter bit GATED = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
+  input  logic [DEPTH-1:0] stage_load,
   input  logic [WIDTH-1:0] data_in,
+  output logic [DEPTH-1:0] stage_valid,
   output logic [WIDTH-1:0] data_out
 );
 
@@ -29,6 +33,34 @@
         end
       end
     end
+  end else if (GATED) begin : g_gated
+    // Stage i loads only when stage_load[i], the valid bit of the item
+    // entering it, is set. It holds its last item in every other cycle, so
+    // its reader must take it only with that item's valid bit.
+    for (genvar i = 0; i < DEPTH; i++) begin : g_stage
+      logic             stage_clk;
+      logic [WIDTH-1:0] stage_d;
+      logic [WIDTH-1:0] data_q;
+
+      if (i == 0) begin : g_first
+        assign stage_d = data_in;
+      end else begin : g_next
+        assign stage_d = stage_q[i-1];
+      end
+
+      sarm_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (stage_load[i]),
+        .test_enable (scan_en),
+        .gated_clk   (stage_clk)
+      );
+
+      always_ff @(posedge stage_clk) begin
+        data_q <= stage_d;
+      end
+
+      assign stage_q[i] = data_q;
+    end
   end else begin : g_plain
     always_ff @(posedge clk) begin
       stage_q[0] <= data_in;
@@ -38,6 +70,11 @@
     end
   end
 
+  // A stage holds an item while any of its bits is set
+  for (genvar i = 0; i < DEPTH; i++) begin : g_valid
+    assign stage_valid[i] = |stage_q[i];
+  end
+
   assign data_out = stage_q[DEPTH-1];
 
 endmodule
diff -ruN a/rtl/sarm_sram.sv b/rtl/sarm_sram.sv
--- a/rtl/sarm_sram.sv
+++ b/rtl/sarm_sram.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        req_read,
   input  logic        req_write,
   input  logic [9:0]  req_addr,
@@ -24,6 +25,9 @@
   logic        read_launched_q;
   logic [63:0] dout;
   logic [63:0] dout_q;
+  logic        address_clk;
+  logic        write_clk;
+  logic        read_clk;
 
   // Enables clear synchronously; address, data and mask carry no reset
   always_ff @(posedge clk) begin
@@ -33,34 +37,58 @@
     read_launched_q <= rst_n & men_q & ren_q;
   end
 
-  always_ff @(posedge clk) begin
-    if (req_read | req_write) begin
-      addr_q <= req_addr;
-    end
+  // Address, data, mask and read data load through clock gates in place of
+  // load multiplexers, so the read data register has no logic in front of
+  // its D pin.
+
+  // breakdown: bank SRAM address, 80 registers, 0.36 mW
+  // breakdown: coefficient SRAM address, 20 registers, 0.08 mW
+  sarm_clock_gate u_address_gate (
+    .clk         (clk),
+    .enable      (req_read | req_write),
+    .test_enable (scan_en),
+    .gated_clk   (address_clk)
+  );
+
+  always_ff @(posedge address_clk) begin
+    addr_q <= req_addr;
   end
 
-  always_ff @(posedge clk) begin
-    if (req_write) begin
-      din_q <= req_wdata;
-    end
+  // breakdown: bank SRAM write data, 512 registers, 2.32 mW
+  // breakdown: coefficient SRAM write data, 32 registers, 0.12 mW
+  // breakdown: coefficient SRAM write mask
+  sarm_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (req_write),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
+  always_ff @(posedge write_clk) begin
+    din_q <= req_wdata;
   end
 
   // Whole-word writers tie the mask high at the macro
   if (WRITE_MASK) begin : g_mask
-    always_ff @(posedge clk) begin
-      if (req_write) begin
-        mask_q <= req_wmask;
-      end
+    always_ff @(posedge write_clk) begin
+      mask_q <= req_wmask;
     end
   end else begin : g_no_mask
     assign mask_q = {64{1'b1}};
   end
 
   // Read data registered at the pins
-  always_ff @(posedge clk) begin
-    if (read_launched_q) begin
-      dout_q <= dout;
-    end
+  // breakdown: bank SRAM read data, 512 registers, 2.36 mW
+  // breakdown: coefficient SRAM read data, 128 registers, 0.64 mW
+  sarm_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_launched_q),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    dout_q <= dout;
   end
 
   assign rdata = dout_q;
