// ----------------------------------------------------------------------------
// sarm_harness.svh : signals and instance of the supervisor under test
// ----------------------------------------------------------------------------

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;

  logic         smp_valid;
  logic         smp_ready;
  logic [191:0] smp_data;

  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic [3:0]   trip_flags;
  logic         mrg_valid;
  logic [31:0]  mrg_data;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         test_mode;

  sarm dut (.*);
