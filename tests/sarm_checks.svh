// ----------------------------------------------------------------------------
// sarm_checks.svh : failure count, checked accesses and the verdict
// ----------------------------------------------------------------------------

  // The bench names itself in name and sets TIMEOUT_NS, and case_number
  // tells which case a failure belongs to.
  int failures;
  int case_number;

  function automatic void fail(input string reason);
    failures++;
    $display("%s: case %0d FAIL: %s", name, case_number, reason);
    $error("%s: case %0d: %s", name, case_number, reason);
  endfunction

  // ==========================================================================
  // Checked accesses
  // ==========================================================================

  task automatic write_register(input logic [15:0] address, input string register,
                                input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    bus_transfer(1'b1, address, value, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s write %h answered with error %b", register, value, error));
    end
  endtask

  task automatic read_register(input logic [15:0] address, input string register,
                               output logic [31:0] data);
    logic error;
    bus_transfer(1'b0, address, 'x, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s read answered with error %b", register, error));
    end
  endtask

  // Both resets from time zero, then STATUS read until it is answered OKAY
  task automatic start_checked(input int core_cycles, input int fabric_cycles, input int polls_limit);
    int polls;
    bit ready;
    power_up(core_cycles, fabric_cycles);
    wait_core_ready(polls_limit, polls, ready);
    if (!ready) begin
      fail($sformatf("the port answered ERROR for %0d STATUS reads after the core reset", polls));
    end
  endtask

  task automatic load_coefficients_checked();
    int refused;
    load_coefficients(refused);
    if (refused != 0) begin
      fail($sformatf("%0d coefficient writes not answered OKAY", refused));
    end
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic finish_bench();
    if (failures == 0) begin
      $display("%s: PASS", name);
    end else begin
      $error("%s: FAIL, %0d check%s failed", name, failures, (failures == 1) ? "" : "s");
    end
    $finish;
  endtask

  // A bus, sweep or frame wait with no end fails here
  initial begin
    #(TIMEOUT_NS);
    fail($sformatf("time-out after %0.0f ns", TIMEOUT_NS));
    $finish;
  end
