// ----------------------------------------------------------------------------
// scan_flush_tb.sv : shift a pattern through every scan chain
// ----------------------------------------------------------------------------

module scan_flush_tb;

  localparam int CHAINS       = 16;
  localparam int LENGTH_LIMIT = 8192;
  localparam int MARGIN       = 128;
  localparam int SPAN         = LENGTH_LIMIT + MARGIN;

  `include "sarm_harness.svh"

  // ==========================================================================
  // Shift mode
  // ==========================================================================

  // Both clocks at 20 MHz and in phase, as the tester drives them
  initial begin
    clk = 1'b0;
    forever begin
      #25.0 clk = ~clk;
    end
  end

  assign hclk = clk;

  initial begin
    rst_n      = 1'b1;
    hresetn    = 1'b1;
    scan_en    = 1'b1;
    test_mode  = 1'b1;
    scan_in    = '0;
    smp_valid  = 1'b0;
    smp_data   = '0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
  end

  // ==========================================================================
  // Chain description
  // ==========================================================================

  int lengths [CHAINS];

  function automatic int read_chains(string path);
    int    file;
    int    chain;
    int    length;
    int    problems;
    string line;

    problems = 0;
    foreach (lengths[c]) begin
      lengths[c] = 0;
    end

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_flush: cannot open the chain description %s", path);
      return 1;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d %d", chain, length) != 2) begin
        continue;
      end
      if (chain < 0 || chain >= CHAINS || lengths[chain] != 0) begin
        $display("scan_flush: chain %0d listed twice or out of range", chain);
        problems++;
      end else if (length < 1 || length > LENGTH_LIMIT) begin
        $display("scan_flush: chain %0d has length %0d", chain, length);
        problems++;
      end else begin
        lengths[chain] = length;
      end
    end
    $fclose(file);

    foreach (lengths[c]) begin
      if (lengths[c] == 0) begin
        $display("scan_flush: chain %0d is missing from %s", c, path);
        problems++;
      end
    end
    return problems;
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  bit sent     [CHAINS][SPAN];
  bit received [CHAINS][SPAN];

  // The delay, in shift cycles, after which the output repeats the input,
  // or 0 if there is none
  function automatic int flush_length(int chain, int cycles);
    for (int delay = 1; delay + MARGIN / 2 <= cycles; delay++) begin
      bit same = 1'b1;
      for (int n = delay; n < cycles && same; n++) begin
        same = received[chain][n] == sent[chain][n - delay];
      end
      if (same) begin
        return delay;
      end
    end
    return 0;
  endfunction

  string path;
  int    longest;
  int    cycles;
  int    passed;
  int    failed;
  int    mismatches;
  int    found;

  initial begin
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_flush: no chain description given (+chains=FILE)");
    end
    if (read_chains(path) != 0) begin
      $fatal(1, "scan_flush: FAIL, the chain description is incomplete");
    end

    longest = 0;
    foreach (lengths[c]) begin
      longest = lengths[c] > longest ? lengths[c] : longest;
    end
    cycles = longest + MARGIN;

    // Each falling edge reads the outputs and sets the next input bit. The
    // first bits out of each chain are its flops' start state and are not
    // compared.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        received[c][n] = scan_out[c];
        sent[c][n]     = 1'($urandom);
        scan_in[c]     = sent[c][n];
      end
    end

    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      mismatches = 0;
      for (int n = lengths[c]; n < cycles; n++) begin
        if (received[c][n] != sent[c][n - lengths[c]]) begin
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        passed++;
        continue;
      end
      failed++;
      found = flush_length(c, cycles);
      if (found != 0) begin
        $display("scan_flush: chain %0d flushes in %0d cycles, the description gives %0d",
                 c, found, lengths[c]);
      end else begin
        $display("scan_flush: chain %0d does not flush, %0d of %0d bits wrong", c,
                 mismatches, cycles - lengths[c]);
      end
    end

    $display("scan_flush: %0d chains, longest %0d flops, %0d shift cycles", CHAINS,
             longest, cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan_flush: FAIL");
    end
    $finish;
  end

endmodule
