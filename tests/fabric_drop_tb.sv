// ----------------------------------------------------------------------------
// fabric_drop_tb.sv : a held coefficient write cut by a fabric reset
// ----------------------------------------------------------------------------

module fabric_drop_tb;

  localparam int  CORE_RESET_CYCLES   = 8;
  localparam int  FABRIC_RESET_CYCLES = 2;
  localparam int  READY_POLLS         = 2000;
  localparam int  START_FRAMES        = 2;
  localparam int  SETTLE_FRAMES       = 2;
  localparam real TIMEOUT_NS          = 4.0e6;

  // Registers
  localparam logic [15:0] ADDR_CTRL       = 16'h0000;
  localparam logic [15:0] ADDR_STATUS     = 16'h0004;
  localparam logic [15:0] ADDR_SHIFT      = 16'h0008;
  localparam logic [31:0] CTRL_COEF_VALID = 32'h0000_0002;
  localparam logic [31:0] CTRL_ENABLE     = 32'h0000_0003;
  localparam int          STATUS_ENABLED  = 0;

  // sh10 7, sh6 10, shi 21, so that a read from a cleared register shows
  localparam logic [31:0] SHIFTS          = 32'h0015_0A07;

  // A register access is answered within 4 to 7 wait states (interface
  // specification, section 4.1), also in the first cycle after a fabric
  // reset (section 6).
  localparam int          REGISTER_WAITS  = 7;

  // hresetn at its minimum of 2 hclk cycles (section 6), asserted 1 ns after
  // the first hclk edge that follows this many clk cycles of the held
  // write's data phase, so from 20 to about 58 cycles into it. A pass lasts
  // 2,048 cycles, so the held write still waits at each point.
  localparam int          CASES              = 5;
  localparam int          CUT_CYCLES [CASES] = '{20, 29, 38, 47, 56};

  `include "sarm_harness.svh"

  `include "sarm_drivers.svh"

  string name = "fabric_drop";

  `include "sarm_checks.svh"

  // A coefficient read returns its 16 bits sign-extended
  task automatic expect_coefficient(input int vop, input int term, input logic [15:0] value,
                                    input string what);
    logic [31:0] data;
    logic        error;
    bus_transfer(1'b0, coefficient_address(vop, term), 'x, data, error);
    if (error !== 1'b0 || data !== {{16{value[15]}}, value}) begin
      fail($sformatf("coefficient %0d,%0d %s reads %h with error %b, %h expected",
                     vop, term, what, data, error, {{16{value[15]}}, value}));
    end
  endtask

  // ==========================================================================
  // Case
  // ==========================================================================

  // Write X right after a pass has started, which fills the write buffer
  // until that pass ends. Write Y pipelined behind it, so that the core
  // holds Y for the rest of the pass, and cut that wait with a fabric reset.
  // The SHIFT read in the first cycle after the release must get the wait
  // states of a register access, Y must be dropped and X performed.
  task automatic run_case(input int cut);
    int          vop_x;
    int          term_x;
    int          vop_y;
    int          term_y;
    logic [15:0] old_x;
    logic [15:0] old_y;
    logic [15:0] new_x;
    logic [15:0] new_y;
    logic [31:0] word;
    logic [31:0] data;
    logic        error;
    int          waits_x;
    int          waits_shift;
    int          held;
    realtime     data_start;
    realtime     reset_start;
    realtime     reset_end;

    vop_x  = 16 * case_number + 1;
    term_x = 5 * case_number;
    vop_y  = 16 * case_number + 6;
    term_y = 63 - 3 * case_number;
    old_x  = coefficient_pattern(vop_x, term_x);
    old_y  = coefficient_pattern(vop_y, term_y);
    new_x  = old_x ^ 16'h5A5A;
    new_y  = ~old_y;
    $display("%s: CASE %0d: X = coefficient %0d,%0d, Y = coefficient %0d,%0d, fabric reset %0d clk cycles into the held write",
             name, case_number, vop_x, term_x, vop_y, term_y, cut);
    expect_coefficient(vop_x, term_x, old_x, "before the case");
    expect_coefficient(vop_y, term_y, old_y, "before the case");

    // A pass has just started when a frame begins, since passes chain
    wait_frame(word);

    // X, with Y's address phase in X's data phase
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
    #1.0;
    bus_address_phase(1'b1, coefficient_address(vop_x, term_x));
    @(posedge hclk);
    #1.0;
    bus_address_phase(1'b1, coefficient_address(vop_y, term_y));
    bus_data_phase(1'b1, {16'h0000, new_x}, data, error, waits_x);
    if (error !== 1'b0 || waits_x > REGISTER_WAITS) begin
      fail($sformatf("posted write of X answered with error %b after %0d wait states", error, waits_x));
    end

    // Y held by the full buffer
    bus_idle();
    ahb_hwdata = {16'h0000, new_y};
    data_start = $realtime;
    held = 0;
    while (held < cut && ahb_hreadyout !== 1'b1) begin
      @(posedge clk);
      held++;
    end
    @(posedge hclk);
    if (ahb_hreadyout === 1'b1) begin
      fail($sformatf("write of Y answered before the fabric reset, %0d clk cycles into its data phase", held));
    end

    // Fabric reset, and the SHIFT read in the first cycle after it
    #1.0;
    reset_start = $realtime;
    hresetn     = 1'b0;
    ahb_hwdata  = 'x;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #1.0;
    reset_end = $realtime;
    hresetn   = 1'b1;
    bus_address_phase(1'b0, ADDR_SHIFT);
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1) begin
      fail("HREADYOUT low in the first cycle after the fabric reset");
    end
    #1.0;
    bus_idle();
    bus_data_phase(1'b0, 'x, data, error, waits_shift);
    $display("%s: case %0d X answered after %0d wait states, hresetn low %0.1f ns into the data phase of Y for %0.1f ns, SHIFT read %h with error %b after %0d wait states",
             name, case_number, waits_x, reset_start - data_start, reset_end - reset_start, data, error,
             waits_shift);
    if (error !== 1'b0 || data !== SHIFTS) begin
      fail($sformatf("SHIFT read after the fabric reset gives %h with error %b", data, error));
    end
    if (waits_shift > REGISTER_WAITS) begin
      fail($sformatf("SHIFT read after the fabric reset took %0d wait states, bound %0d",
                     waits_shift, REGISTER_WAITS));
    end

    // After the running pass and the next, X is in the store and Y is not
    repeat (SETTLE_FRAMES) wait_frame(word);
    expect_coefficient(vop_y, term_y, old_y, "after the dropped write");
    expect_coefficient(vop_x, term_x, new_x, "after the posted write");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] status;
  logic [31:0] data;
  logic [31:0] word;
  logic        error;
  int          waits;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Power-up, coefficients, enable
    case_number = 0;
    start_checked(CORE_RESET_CYCLES, FABRIC_RESET_CYCLES, READY_POLLS);
    load_coefficients_checked();
    write_register(ADDR_CTRL, "CTRL", CTRL_COEF_VALID);
    write_register(ADDR_SHIFT, "SHIFT", SHIFTS);
    write_register(ADDR_CTRL, "CTRL", CTRL_ENABLE);

    // Wait states of a SHIFT read with no reset
    @(posedge hclk);
    #1.0;
    bus_address_phase(1'b0, ADDR_SHIFT);
    @(posedge hclk);
    #1.0;
    bus_idle();
    bus_data_phase(1'b0, 'x, data, error, waits);
    $display("%s: SHIFT read %h with error %b after %0d wait states with no reset", name, data, error, waits);
    if (error !== 1'b0 || data !== SHIFTS || waits > REGISTER_WAITS) begin
      fail($sformatf("SHIFT read gives %h with error %b after %0d wait states", data, error, waits));
    end

    // Vectors back to back, so that passes chain
    stream_vectors({8{12'h2A5, 12'hD3C}});
    repeat (START_FRAMES) wait_frame(word);

    for (int index = 0; index < CASES; index++) begin
      case_number = index + 1;
      run_case(CUT_CYCLES[index]);
    end

    bus_transfer(1'b0, ADDR_STATUS, 'x, status, error);
    if (error !== 1'b0 || status[STATUS_ENABLED] !== 1'b1) begin
      fail($sformatf("STATUS %h with error %b after the fabric resets", status, error));
    end

    finish_bench();
  end

endmodule
