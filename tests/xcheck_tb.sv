// ----------------------------------------------------------------------------
// xcheck_tb.sv : unknown control outputs around both resets
// ----------------------------------------------------------------------------

module xcheck_tb;

  import sarm_pkg::*;

  localparam int CORE_RESET_CYCLES   = 4;
  localparam int FABRIC_RESET_CYCLES = 2;
  localparam int SWEEP_TIMEOUT       = 4000;
  localparam int FRAME_TIMEOUT       = 4000;
  localparam int MESSAGE_LIMIT       = 20;
  localparam int LANES               = 4;

  // production interval at reset: 10 vectors at 8 lanes, 20 at 4
  localparam int INTERVAL_VECTORS    = (LANES == 8) ? 10 : 20;

  `include "sarm_harness.svh"

  `include "sarm_drivers.svh"

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  failures;
  int  core_checked;
  int  fabric_checked;
  int  reads_checked;
  int  reset_checked;
  int  words_checked;
  bit  core_checking;
  bit  fabric_checking;
  int  core_reset_edges;
  logic read_data_phase;

  function automatic void fail(string text);
    failures++;
    if (failures <= MESSAGE_LIMIT) begin
      $error("xcheck: %s", text);
    end
  endfunction

  // Core-clock outputs, sampled as they stand before each edge
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end

    if (rst_n === 1'b0 && core_reset_edges > 1) begin
      reset_checked++;
      if (trip_flags !== 4'b1111) begin
        fail($sformatf("trip_flags %b during core reset at %0t", trip_flags, $realtime));
      end
    end

    if (core_checking) begin
      core_checked++;
      if ($isunknown(smp_ready)) begin
        fail($sformatf("smp_ready unknown at %0t", $realtime));
      end
      if ($isunknown(trip_flags)) begin
        fail($sformatf("trip_flags %b at %0t", trip_flags, $realtime));
      end
      if ($isunknown(mrg_valid)) begin
        fail($sformatf("mrg_valid unknown at %0t", $realtime));
      end
      if (mrg_valid === 1'b1) begin
        words_checked++;
        if ($isunknown(mrg_data)) begin
          fail($sformatf("mrg_data %h with mrg_valid at %0t", mrg_data, $realtime));
        end
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out %b at %0t", scan_out, $realtime));
      end
    end
  end

  // Fabric-clock outputs; read data counts only where a read completes OKAY
  always @(posedge hclk) begin
    if (fabric_checking) begin
      fabric_checked++;
      if ($isunknown(ahb_hreadyout)) begin
        fail($sformatf("ahb_hreadyout unknown at %0t", $realtime));
      end
      if ($isunknown(ahb_hresp)) begin
        fail($sformatf("ahb_hresp unknown at %0t", $realtime));
      end
      if (read_data_phase === 1'b1 && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
        reads_checked++;
        if ($isunknown(ahb_hrdata)) begin
          fail($sformatf("ahb_hrdata %h on a completed read at %0t", ahb_hrdata, $realtime));
        end
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out %b at %0t", scan_out, $realtime));
      end
    end

    if (hresetn === 1'b0) begin
      read_data_phase <= 1'b0;
    end else if (ahb_hready === 1'b1) begin
      read_data_phase <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end
  end

  // ==========================================================================
  // Bus reads and writes
  // ==========================================================================

  task automatic bus_read(input logic [15:0] address, output logic [31:0] rdata,
                          output logic error);
    bus_transfer(1'b0, address, 'x, rdata, error);
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] wdata,
                           output logic error);
    logic [31:0] unused;
    bus_transfer(1'b1, address, wdata, unused, error);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The core reset asserts and releases at any time, the fabric reset
  // asserts at any time and releases just after an hclk edge.
  task automatic core_reset(input bit at_once);
    if (!at_once) begin
      #($urandom_range(1000, 7000) / 1000.0);
    end
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #($urandom_range(100, 8000) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(input bit at_once);
    if (!at_once) begin
      #($urandom_range(1000, 15000) / 1000.0);
    end
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
  endtask

  // Checks of each domain start once its reset has been low for a cycle
  task automatic arm_core_checks();
    wait (rst_n === 1'b0);
    @(posedge clk);
    @(posedge clk);
    core_checking = 1'b1;
  endtask

  task automatic arm_fabric_checks();
    wait (hresetn === 1'b0);
    @(posedge hclk);
    @(posedge hclk);
    fabric_checking = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] rdata;
  logic        error;
  int          polls;
  int          refused;

  // STATUS is read until the core answers OKAY after its sweep
  task automatic wait_sweep(input string which);
    polls = 0;
    do begin
      bus_read(REG_STATUS, rdata, error);
      polls++;
    end while (error && polls < SWEEP_TIMEOUT);
    if (error) begin
      fail($sformatf("the control port answered ERROR throughout the %s", which));
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    inputs_idle();

    // Power-up: both resets low from the start, at their minimum lengths.
    // Clocking an unknown state with the resets high would trip the RTL's
    // own assertions before any reset had been applied.
    fork
      core_reset(1'b1);
      fabric_reset(1'b1);
      arm_core_checks();
      arm_fabric_checks();
    join
    $display("xcheck: both resets released at %0t", $realtime);

    // A read while the core still initializes
    bus_read(REG_STATUS, rdata, error);

    // Initialization sweep
    wait_sweep("sweep");
    $display("xcheck: core ready after %0d status reads at %0t", polls, $realtime);

    // Registers after reset
    for (int address = REG_CTRL; address <= REG_INTERVAL_COUNT; address += 4) begin
      bus_read(16'(address), rdata, error);
    end
    for (int address = REG_CLASS_BASE; address < REG_LIMIT_BASE + 48; address += 4) begin
      bus_read(16'(address), rdata, error);
    end

    // Write, read back and a coefficient round trip
    bus_write(REG_SHIFT, 32'h0005_0403, error);
    bus_read(REG_SHIFT, rdata, error);
    if (error || rdata !== 32'h0005_0403) begin
      fail($sformatf("SHIFT read back %h, error %b", rdata, error));
    end
    bus_write(COEF_BASE, 32'h0000_8123, error);
    bus_read(COEF_BASE, rdata, error);
    if (error || rdata !== 32'hffff_8123) begin
      fail($sformatf("coefficient read back %h, error %b", rdata, error));
    end

    // Every coefficient, so that a pass reads no unknown word
    refused = 0;
    for (int index = 0; index < VOPS * TERMS; index++) begin
      bus_write(16'(COEF_BASE + 4 * index), 32'((index % 7) - 3), error);
      refused += int'(error !== 1'b0);
    end
    if (refused != 0) begin
      fail($sformatf("%0d coefficient writes refused", refused));
    end
    bus_write(REG_CTRL, 32'h3, error);
    if (error) begin
      fail("CTRL refused enable after the coefficients were loaded");
    end

    // Two intervals of vectors, and the first frame
    repeat (2 * INTERVAL_VECTORS) begin
      send_vector({8{12'h123, 12'hfed}});
    end
    polls = 0;
    while (words_checked == 0 && polls < FRAME_TIMEOUT) begin
      @(posedge clk);
      polls++;
    end
    if (words_checked == 0) begin
      fail("no margin frame after two intervals");
    end
    repeat (20) @(posedge clk);

    // The fabric reset alone, and a transfer right after it
    fabric_reset(1'b0);
    bus_read(REG_SHIFT, rdata, error);
    if (error || rdata !== 32'h0005_0403) begin
      fail($sformatf("SHIFT after the fabric reset %h, error %b", rdata, error));
    end

    // The core reset alone, until the core is ready again
    core_reset(1'b0);
    wait_sweep("second sweep");
    send_vector({8{12'h7ff, 12'h801}});

    repeat (200) @(posedge clk);

    if (core_checked == 0 || fabric_checked == 0 || reads_checked == 0 || reset_checked == 0
        || words_checked == 0) begin
      fail("a check was never exercised");
    end
    if (failures > 0) begin
      $error("xcheck: FAIL, %0d unknown or wrong outputs in %0d core and %0d fabric cycles",
             failures, core_checked, fabric_checked);
    end else begin
      $display("xcheck: PASS, %0d core and %0d fabric cycles, %0d reads, %0d frame words and %0d reset cycles checked",
               core_checked, fabric_checked, reads_checked, words_checked, reset_checked);
    end
    $finish;
  end

endmodule
