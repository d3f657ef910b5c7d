// ----------------------------------------------------------------------------
// ecc_write_back_tb.sv : a double error in a running sum counts once
// ----------------------------------------------------------------------------

module ecc_write_back_tb;

  localparam int  CORE_RESET_CYCLES   = 8;
  localparam int  FABRIC_RESET_CYCLES = 2;
  localparam int  READY_POLLS         = 2000;
  localparam int  SWEEP_START_POLLS   = 20;
  localparam real TIMEOUT_NS          = 4.0e6;

  // Registers
  localparam logic [15:0] ADDR_CTRL            = 16'h0000;
  localparam logic [15:0] ADDR_STATUS          = 16'h0004;
  localparam logic [15:0] ADDR_SHIFT           = 16'h0008;
  localparam logic [15:0] ADDR_KFACTOR         = 16'h000C;
  localparam logic [15:0] ADDR_INTERVAL_LEN    = 16'h0010;
  localparam logic [15:0] ADDR_BLOCK_LEN       = 16'h0014;
  localparam logic [15:0] ADDR_SIXSEC_LEN      = 16'h0018;
  localparam logic [15:0] ADDR_RING10_LEN      = 16'h001C;
  localparam logic [15:0] ADDR_RING6_LEN       = 16'h0020;
  localparam logic [15:0] ADDR_ECC_INJECT      = 16'h0024;
  localparam logic [15:0] ADDR_ECC_CORRECTED   = 16'h0028;
  localparam logic [15:0] ADDR_ECC_UNCORRECTED = 16'h002C;
  localparam logic [15:0] ADDR_INTERVAL_COUNT  = 16'h0030;
  localparam logic [15:0] ADDR_CLASS0          = 16'h0040;
  localparam logic [15:0] ADDR_LIMIT           = 16'h0050;

  localparam logic [31:0] CTRL_COEF_VALID      = 32'h0000_0002;
  localparam logic [31:0] CTRL_ENABLE          = 32'h0000_0003;
  localparam logic [31:0] CTRL_REINIT          = 32'h0000_0004;
  localparam int          STATUS_ENABLED       = 0;
  localparam int          STATUS_COEF_VALID    = 2;
  localparam int          STATUS_FAULT         = 3;
  localparam int          TRIP_FAULT           = 3;
  localparam int          FRAME_FAULT          = 3;

  // Test lengths: two vectors an interval, eight intervals a block, two
  // blocks a 6 s period and rings of two. Blocks then close at boundaries
  // 7, 15 and 23.
  localparam logic [31:0] INTERVAL_VECTORS     = 2;
  localparam logic [31:0] BLOCK_INTERVALS      = 8;
  localparam logic [31:0] SIXSEC_BLOCKS        = 2;
  localparam logic [31:0] RING10_ENTRIES       = 2;
  localparam logic [31:0] RING6_ENTRIES        = 2;

  // Evaluation set: sh10 4, sh6 4, shi 2, K 3, VOPs alternating between the
  // classes, every limit at the 48-bit maximum
  localparam logic [31:0] SHIFTS               = 32'h0002_0404;
  localparam logic [31:0] K_FACTOR             = 32'd3;
  localparam logic [31:0] CLASSES              = 32'hAAAA_AAAA;
  localparam logic [31:0] LIMIT_LOW            = 32'hFFFF_FFFF;
  localparam logic [31:0] LIMIT_HIGH           = 32'h0000_7FFF;

  // Injection into the 10 s running sum S10 of term 3 of bank 5 (term 43),
  // word 24 + k of the bank's map (design specification, section 3.2), with
  // the fields of ECC_INJECT and both bits in the value (interface
  // specification, section 4.4). A block close is the only write of S10
  // (design specification, section 3.4), so the word armed after boundary 9
  // is written with both bits inverted at boundary 15. The operand capture
  // of every later boundary reads it, and so does the partial sum P10 before
  // the close at boundary 23 writes it again (section 3.5).
  localparam int          INJECT_BANK          = 5;
  localparam int          INJECT_TERM          = 3;
  localparam int          INJECT_WORD          = 24 + INJECT_TERM;
  localparam int          BIT_A                = 11;
  localparam int          BIT_B                = 37;
  localparam logic [31:0] INJECT               = {1'b1, 1'b1, 6'(BIT_B), 2'b00, 6'(BIT_A), 3'b000,
                                                  3'(INJECT_BANK), 10'(INJECT_WORD)};
  localparam int          ARM_BOUNDARY         = 9;
  localparam int          CHECK_BOUNDARY       = ARM_BOUNDARY + 13;
  localparam int          FRAME_LIMIT          = CHECK_BOUNDARY + 4;

  `include "sarm_harness.svh"

  `include "sarm_drivers.svh"

  string name = "ecc_write_back";

  `include "sarm_checks.svh"

  // Channel c: I = 200 + 37c, Q = 53c - 150, so that every term is nonzero
  function automatic logic [191:0] test_vector();
    logic [191:0] vector;
    for (int channel = 0; channel < 8; channel++) begin
      vector[24 * channel +: 24] = {12'(200 + 37 * channel), 12'(53 * channel - 150)};
    end
    return vector;
  endfunction

  // Frames are taken in order until the one of the given boundary
  task automatic wait_boundary(input int boundary, inout int expected, output logic [31:0] word);
    do begin
      wait_frame(word);
      if (word[31:16] !== 16'(expected)) begin
        fail($sformatf("frame of boundary %0d where boundary %0d was due", word[31:16], expected));
        expected = int'(word[31:16]);
      end
      expected++;
    end while (expected <= boundary && expected < FRAME_LIMIT);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] data;
  logic [31:0] status;
  logic [31:0] word;
  logic [31:0] corrected;
  logic [31:0] uncorrected;
  logic [31:0] inject;
  logic [31:0] intervals;
  logic        error;
  int          polls;
  int          next_frame;
  bit          ready;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("%s: CASE 1: S10 of bank %0d term %0d (word %0d) armed with bits %0d and %0d after boundary %0d, ECC_INJECT %h",
             name, INJECT_BANK, INJECT_TERM, INJECT_WORD, BIT_A, BIT_B, ARM_BOUNDARY, INJECT);

    // Power-up and its sweep
    case_number = 1;
    start_checked(CORE_RESET_CYCLES, FABRIC_RESET_CYCLES, READY_POLLS);

    // Test lengths, loaded by a sweep
    write_register(ADDR_INTERVAL_LEN, "INTERVAL_LEN", INTERVAL_VECTORS);
    write_register(ADDR_BLOCK_LEN, "BLOCK_LEN", BLOCK_INTERVALS);
    write_register(ADDR_SIXSEC_LEN, "SIXSEC_LEN", SIXSEC_BLOCKS);
    write_register(ADDR_RING10_LEN, "RING10_LEN", RING10_ENTRIES);
    write_register(ADDR_RING6_LEN, "RING6_LEN", RING6_ENTRIES);
    write_register(ADDR_CTRL, "CTRL", CTRL_REINIT);

    // The sweep shows as ERROR answers, which start once the core's ready
    // level has crossed into hclk
    polls = 0;
    do begin
      bus_transfer(1'b0, ADDR_STATUS, 'x, data, error);
      polls++;
    end while (error !== 1'b1 && polls < SWEEP_START_POLLS);
    if (error !== 1'b1) begin
      fail($sformatf("no ERROR answer in %0d STATUS reads after CTRL.reinit", polls));
    end
    wait_core_ready(READY_POLLS, polls, ready);
    if (!ready) begin
      fail($sformatf("the port answered ERROR for %0d STATUS reads after CTRL.reinit", polls));
    end

    // Coefficients and the evaluation set
    load_coefficients_checked();
    write_register(ADDR_CTRL, "CTRL", CTRL_COEF_VALID);
    write_register(ADDR_SHIFT, "SHIFT", SHIFTS);
    write_register(ADDR_KFACTOR, "KFACTOR", K_FACTOR);
    for (int index = 0; index < 4; index++) begin
      write_register(ADDR_CLASS0 + 16'(4 * index), $sformatf("CLASS%0d", index), CLASSES);
    end
    for (int index = 0; index < 6; index++) begin
      write_register(ADDR_LIMIT + 16'(8 * index), "LIMIT_LO", LIMIT_LOW);
      write_register(ADDR_LIMIT + 16'(8 * index + 4), "LIMIT_HI", LIMIT_HIGH);
    end
    write_register(ADDR_CTRL, "CTRL", CTRL_ENABLE);
    read_register(ADDR_STATUS, "STATUS", status);
    if (status[STATUS_ENABLED] !== 1'b1 || status[STATUS_COEF_VALID] !== 1'b1) begin
      fail($sformatf("STATUS %h after enable", status));
    end

    // Vectors back to back from boundary 0 on
    stream_vectors(test_vector());
    next_frame = 0;
    wait_boundary(ARM_BOUNDARY, next_frame, word);

    // Clean up to the arming
    read_register(ADDR_ECC_UNCORRECTED, "ECC_UNCORRECTED", uncorrected);
    read_register(ADDR_STATUS, "STATUS", status);
    if (uncorrected !== 32'd0 || status[STATUS_FAULT] !== 1'b0 || trip_flags[TRIP_FAULT] !== 1'b0) begin
      fail($sformatf("before the injection ECC_UNCORRECTED %0d, fault %b, trip_flags %b",
                     uncorrected, status[STATUS_FAULT], trip_flags));
    end

    // Arm; the word is not written again before boundary 15
    write_register(ADDR_ECC_INJECT, "ECC_INJECT", INJECT);
    read_register(ADDR_ECC_INJECT, "ECC_INJECT", inject);
    if (inject !== INJECT) begin
      fail($sformatf("ECC_INJECT reads %h after writing %h", inject, INJECT));
    end

    // Thirteen more intervals
    wait_boundary(CHECK_BOUNDARY, next_frame, word);
    read_register(ADDR_ECC_UNCORRECTED, "ECC_UNCORRECTED", uncorrected);
    read_register(ADDR_ECC_CORRECTED, "ECC_CORRECTED", corrected);
    read_register(ADDR_STATUS, "STATUS", status);
    read_register(ADDR_ECC_INJECT, "ECC_INJECT", inject);
    read_register(ADDR_INTERVAL_COUNT, "INTERVAL_COUNT", intervals);
    $display("%s: case 1 read ECC_UNCORRECTED %0d, ECC_CORRECTED %0d, STATUS %h, trip_flags %b, frame %0d word 0 %h, ECC_INJECT %h, INTERVAL_COUNT %0d",
             name, uncorrected, corrected, status, trip_flags, word[31:16], word, inject, intervals);

    // Verdict
    if (inject[31] !== 1'b0) begin
      fail($sformatf("ECC_INJECT %h still armed after the block close at boundary 15", inject));
    end
    if (uncorrected !== 32'd1) begin
      fail($sformatf("ECC_UNCORRECTED %0d for one double error in S10, 1 expected", uncorrected));
    end
    if (corrected !== 32'd0) begin
      fail($sformatf("ECC_CORRECTED %0d with no single error injected", corrected));
    end
    if (status[STATUS_FAULT] !== 1'b1 || trip_flags[TRIP_FAULT] !== 1'b1 || word[FRAME_FAULT] !== 1'b1) begin
      fail($sformatf("fault not latched (STATUS %h, trip_flags %b, frame word 0 %h)",
                     status, trip_flags, word));
    end

    finish_bench();
  end

endmodule
