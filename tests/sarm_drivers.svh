// ----------------------------------------------------------------------------
// sarm_drivers.svh : clocks, AHB-Lite transfers and sample vectors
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
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
    #1.0;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;

    @(posedge hclk);
    #1.0;
    bus_idle();
    if (write) begin
      ahb_hwdata = wdata;
    end

    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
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
