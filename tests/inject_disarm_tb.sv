// ----------------------------------------------------------------------------
// inject_disarm_tb.sv : ECC_INJECT writes that disarm a bank
// ----------------------------------------------------------------------------

module inject_disarm_tb;

  localparam int  CORE_RESET_CYCLES   = 8;
  localparam int  FABRIC_RESET_CYCLES = 2;
  localparam int  SWEEP_POLLS         = 2000;
  localparam int  SETTLE_CYCLES       = 400;
  localparam int  EXTRA_VECTORS       = 4;
  localparam real TIMEOUT_NS          = 1.0e6;

  // Registers
  localparam logic [15:0] ADDR_STATUS          = 16'h0004;
  localparam logic [15:0] ADDR_INTERVAL_LEN    = 16'h0010;
  localparam logic [15:0] ADDR_ECC_INJECT      = 16'h0024;
  localparam logic [15:0] ADDR_ECC_CORRECTED   = 16'h0028;
  localparam logic [15:0] ADDR_ECC_UNCORRECTED = 16'h002C;
  localparam logic [15:0] ADDR_INTERVAL_COUNT  = 16'h0030;
  localparam int          STATUS_FAULT         = 3;

  // Injections: armed, double, bit b, bit a, bank, word. Both words are
  // interval accumulators, word k holding the bank's term k (design
  // specification, section 3.2). Every accepted vector reads, adds to and
  // writes each of them (section 3.4), so the first vector writes them and
  // the second reads them back.
  localparam int          BANK_A   = 2;
  localparam int          WORD_A   = 1;
  localparam int          BANK_B   = 6;
  localparam int          WORD_B   = 5;
  localparam logic [31:0] INJECT_A = {1'b1, 1'b1, 6'd44, 2'b00, 6'd7, 3'b000, 3'(BANK_A), 10'(WORD_A)};
  localparam logic [31:0] INJECT_B = {1'b1, 1'b0, 6'd0, 2'b00, 6'd19, 3'b000, 3'(BANK_B), 10'(WORD_B)};

  // The disarming write names bank 0 word 0, not bank A, so that a design
  // which disarms only the bank that the write names does not pass.
  localparam logic [31:0] DISARM   = 32'h0000_0000;

  `include "sarm_harness.svh"

  `include "sarm_drivers.svh"

  int    accepted;
  string reasons [$];

  function automatic void fail(string reason);
    reasons.push_back(reason);
    $error("inject_disarm: %s", reason);
  endfunction

  task automatic read_register(input logic [15:0] address, input string name,
                               output logic [31:0] data);
    logic error;
    bus_transfer(1'b0, address, 'x, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s read answered with error %b", name, error));
    end
  endtask

  // Every ECC_INJECT write is read back, so that the setting the bank
  // sees is the one the case names.
  task automatic write_inject(input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    bus_transfer(1'b1, ADDR_ECC_INJECT, value, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("ECC_INJECT write %h answered with error %b", value, error));
    end
    read_register(ADDR_ECC_INJECT, "ECC_INJECT", data);
    if (data !== value) begin
      fail($sformatf("ECC_INJECT reads %h after writing %h", data, value));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset();
    @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset();
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
  endtask

  // The port answers ERROR until the sweep has ended
  task automatic wait_sweep();
    logic [31:0] data;
    logic        error;
    int          polls;
    polls = 0;
    do begin
      bus_transfer(1'b0, ADDR_STATUS, 'x, data, error);
      polls++;
    end while (error !== 1'b0 && polls < SWEEP_POLLS);
    if (error !== 1'b0) begin
      fail($sformatf("the port answered ERROR for %0d STATUS reads after the core reset", polls));
    end
  endtask

  // ==========================================================================
  // Case
  // ==========================================================================

  // One case: a core reset and its sweep, bank A armed with a double error,
  // a second ECC_INJECT write, then one interval of vectors and a few more.
  // Bank A's word must come back clean. With bank B armed by the second
  // write, its single error must be corrected and counted once.
  task automatic run_case(input int number, input string name, input logic [31:0] second,
                          output bit passed);
    logic [31:0] interval_length;
    logic [31:0] corrected;
    logic [31:0] uncorrected;
    logic [31:0] status;
    logic [31:0] inject;
    logic [31:0] intervals;
    bit          arms_b;
    string       line;

    arms_b = second[31];
    reasons.delete();
    $display("inject_disarm: CASE %0d %s: bank %0d word %0d armed with a double error (ECC_INJECT %h), then ECC_INJECT %h",
             number, name, BANK_A, WORD_A, INJECT_A, second);

    // Reset and sweep
    core_reset();
    wait_sweep();

    // Clear after the sweep
    read_register(ADDR_ECC_CORRECTED, "ECC_CORRECTED", corrected);
    read_register(ADDR_ECC_UNCORRECTED, "ECC_UNCORRECTED", uncorrected);
    read_register(ADDR_STATUS, "STATUS", status);
    read_register(ADDR_ECC_INJECT, "ECC_INJECT", inject);
    if (corrected !== 32'd0 || uncorrected !== 32'd0 || status[STATUS_FAULT] !== 1'b0
        || inject !== 32'd0) begin
      fail($sformatf("after the sweep ECC_CORRECTED %0d, ECC_UNCORRECTED %0d, fault %b, ECC_INJECT %h",
                     corrected, uncorrected, status[STATUS_FAULT], inject));
    end
    read_register(ADDR_INTERVAL_LEN, "INTERVAL_LEN", interval_length);

    // Arm, then the second write, with the history idle
    write_inject(INJECT_A);
    write_inject(second);

    // One interval and a few vectors
    accepted = 0;
    repeat (interval_length + EXTRA_VECTORS) begin
      send_vector({8{12'h123, 12'hfed}});
      accepted++;
    end
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Counts, fault and the register
    read_register(ADDR_INTERVAL_COUNT, "INTERVAL_COUNT", intervals);
    read_register(ADDR_ECC_CORRECTED, "ECC_CORRECTED", corrected);
    read_register(ADDR_ECC_UNCORRECTED, "ECC_UNCORRECTED", uncorrected);
    read_register(ADDR_STATUS, "STATUS", status);
    read_register(ADDR_ECC_INJECT, "ECC_INJECT", inject);

    if (intervals !== 32'd1) begin
      fail($sformatf("INTERVAL_COUNT %0d after %0d vectors of an interval of %0d",
                     intervals, accepted, interval_length));
    end
    if (uncorrected !== 32'd0 || status[STATUS_FAULT] !== 1'b0) begin
      fail($sformatf("bank %0d word %0d injected (ECC_UNCORRECTED %0d, fault %b)",
                     BANK_A, WORD_A, uncorrected, status[STATUS_FAULT]));
    end
    if (!arms_b && corrected !== 32'd0) begin
      fail($sformatf("ECC_CORRECTED %0d with no single error armed", corrected));
    end
    if (arms_b && corrected === 32'd0) begin
      fail($sformatf("bank %0d word %0d not injected (ECC_CORRECTED 0)", BANK_B, WORD_B));
    end
    if (arms_b && corrected !== 32'd0 && corrected !== 32'd1) begin
      fail($sformatf("ECC_CORRECTED %0d for one single error", corrected));
    end
    if (inject[31] !== 1'b0) begin
      fail($sformatf("ECC_INJECT %h still armed after the vectors", inject));
    end

    // Verdict
    $display("inject_disarm: case %0d read ECC_UNCORRECTED %0d, ECC_CORRECTED %0d, fault %b, ECC_INJECT %h, INTERVAL_COUNT %0d after %0d vectors",
             number, uncorrected, corrected, status[STATUS_FAULT], inject, intervals, accepted);
    passed = (reasons.size() == 0);
    if (passed) begin
      $display("inject_disarm: case %0d PASS", number);
    end else begin
      line = reasons[0];
      for (int index = 1; index < reasons.size(); index++) begin
        line = {line, "; ", reasons[index]};
      end
      $display("inject_disarm: case %0d FAIL: %s", number, line);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  bit passed_disarm;
  bit passed_rearm;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_n   = 1'b0;
    hresetn = 1'b1;
    inputs_idle();

    // Power-up with both resets low
    fork
      core_reset();
      fabric_reset();
    join

    run_case(1, "disarm_write", DISARM, passed_disarm);
    run_case(2, "rearm_other_bank", INJECT_B, passed_rearm);

    if (passed_disarm && passed_rearm) begin
      $display("inject_disarm: PASS");
    end else begin
      $error("inject_disarm: FAIL, case 1 %s, case 2 %s",
             passed_disarm ? "PASS" : "FAIL", passed_rearm ? "PASS" : "FAIL");
    end
    $finish;
  end

  // A bus, sweep or sample wait with no end fails here
  initial begin
    #(TIMEOUT_NS);
    $error("inject_disarm: FAIL, time-out after %0.0f ns", TIMEOUT_NS);
    $finish;
  end

endmodule
