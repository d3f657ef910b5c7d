// ----------------------------------------------------------------------------
// sarm_trace.sv : workload trace of the bench's supervisor
// ----------------------------------------------------------------------------

module sarm_trace;

  string dump_file;
  int    levels;

  // The trace is written only where a file is named, so the bench runs as
  // before without the plusarg. One level holds the supervisor's ports and
  // its top-level nets.
  initial begin
    levels = 1;
    if ($value$plusargs("trace_levels=%d", levels)) begin
    end
    if ($value$plusargs("trace_file=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(levels, sarm_tb.dut);
    end
  end

endmodule

bind sarm_tb sarm_trace trace ();
