// ----------------------------------------------------------------------------
// sarm_drivers.svh : clocks, resets, bus transfers, vectors and frames
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // 8.771 ns and 20 ns, started at unrelated phases
  initial begin
    clk = 1'b0;
    #3.217;
    forever begin
      #4.386 clk = 1'b1;
      #4.385 clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    forever begin
      #10.0 hclk = 1'b1;
      #10.0 hclk = 1'b0;
    end
  end

  // One subordinate on the bus, so its own ready comes back as HREADY
  assign ahb_hready = ahb_hreadyout;

  // ==========================================================================
  // Bus and sample drivers
  // ==========================================================================

  // Inputs change 1 ns after the edge. Address and data lines are unknown
  // while no transfer or vector qualifies them, so that nothing may depend
  // on them then.
  // Every input but the clocks and resets at rest, scan off
  task automatic inputs_idle();
    smp_valid  = 1'b0;
    smp_data   = 'x;
    ahb_hwdata = 'x;
    scan_en    = 1'b0;
    scan_in    = '0;
    test_mode  = 1'b0;
    bus_idle();
  endtask

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
  endtask

  task automatic bus_transfer(input logic write, input logic [15:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output logic error);
    int waits;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
    #1.0;
    bus_address_phase(write, address);

    @(posedge hclk);
    #1.0;
    bus_idle();
    bus_data_phase(write, wdata, rdata, error, waits);
  endtask

  // The two phases apart, for pipelined transfers and for an address phase
  // in a given cycle. Each starts 1 ns after an hclk edge. The address phase
  // is taken at the next edge at which HREADY is high.
  task automatic bus_address_phase(input logic write, input logic [15:0] address);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
  endtask

  // Waits are the edges of the data phase with HREADYOUT low
  task automatic bus_data_phase(input logic write, input logic [31:0] wdata,
                                output logic [31:0] rdata, output logic error,
                                output int waits);
    if (write) begin
      ahb_hwdata = wdata;
    end
    waits = 0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      @(posedge hclk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    #1.0;
    ahb_hwdata = 'x;
  endtask

  task automatic send_vector(input logic [191:0] vector);
    @(posedge clk);
    #1.0;
    smp_valid = 1'b1;
    smp_data  = vector;
    @(posedge clk);
    while (smp_ready !== 1'b1) begin
      @(posedge clk);
    end
    #1.0;
    smp_valid = 1'b0;
    smp_data  = 'x;
  endtask

  // The same vector held with smp_valid high, so that vectors are accepted
  // back to back from the next edge on, at every edge with smp_ready high
  task automatic stream_vectors(input logic [191:0] vector);
    @(posedge clk);
    #1.0;
    smp_valid = 1'b1;
    smp_data  = vector;
  endtask

  // ==========================================================================
  // Power-up and bring-up
  // ==========================================================================

  // Both resets low from time zero, each released 1 ns after an edge of its
  // own clock
  task automatic power_up(input int core_cycles, input int fabric_cycles);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    inputs_idle();
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #1.0;
        rst_n = 1'b1;
      end
      begin
        repeat (fabric_cycles) @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
      end
    join
  endtask

  // STATUS (0x0004) is read until it is answered OKAY, since every access
  // gets ERROR during a core reset and the sweep after it
  task automatic wait_core_ready(input int limit, output int polls, output bit ready);
    logic [31:0] data;
    logic        error;
    polls = 0;
    do begin
      bus_transfer(1'b0, 16'h0004, 'x, data, error);
      polls++;
    end while (error !== 1'b0 && polls < limit);
    ready = (error === 1'b0);
  endtask

  // Coefficient c(v,t) of the load, small and different for neighbours
  function automatic logic [15:0] coefficient_pattern(input int vop, input int term);
    return 16'((vop * 67 + term * 29) % 509 - 254);
  endfunction

  function automatic logic [15:0] coefficient_address(input int vop, input int term);
    return 16'h8000 + 16'(4 * (64 * vop + term));
  endfunction

  // All 8,192 coefficients, VOP by VOP, with the count of writes that were
  // not answered OKAY
  task automatic load_coefficients(output int refused);
    logic [31:0] unused;
    logic        error;
    refused = 0;
    for (int vop = 0; vop < 128; vop++) begin
      for (int term = 0; term < 64; term++) begin
        bus_transfer(1'b1, coefficient_address(vop, term),
                     {16'h0000, coefficient_pattern(vop, term)}, unused, error);
        if (error !== 1'b0) begin
          refused++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Margin stream
  // ==========================================================================

  // Word 0 of the next frame to start. A frame already under way is skipped.
  task automatic wait_frame(output logic [31:0] first_word);
    logic previous;
    previous = mrg_valid;
    forever begin
      @(posedge clk);
      if (mrg_valid === 1'b1 && previous !== 1'b1) begin
        first_word = mrg_data;
        break;
      end
      previous = mrg_valid;
    end
  endtask
