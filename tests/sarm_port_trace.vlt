// ----------------------------------------------------------------------------
// sarm_port_trace.vlt : trace the supervisor's own level alone
// ----------------------------------------------------------------------------

`verilator_config

// Every signal is traced unless it is switched off here, whatever $dumpvars
// names, so the port trace is cut to the level of the bench's DUT.
tracing_off -scope "*"
tracing_on -scope "sarm_tb.dut" -levels 1
