# ----------------------------------------------------------------------------
# checks.mk : simulator commands of the checks and the port trace
# ----------------------------------------------------------------------------

# Poppy compiles and runs at once and exits 1 on $error or a failed
# assertion. Arguments: file list, top, seed. The kit's SRAM model keeps its
# behavioural core behind FUNCTIONAL.
FOUR_STATE_SIM = poppy sim -D FUNCTIONAL --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3)

# The same run with a fixed number of simulation and build threads, so that
# it repeats exactly. Arguments: file list, top, seed, threads.
FOUR_STATE_SIM_THREADS = $(call FOUR_STATE_SIM,$(1),$(2),$(3)) --threads $(4) --build-threads $(4)

# Verilator builds the bench with a trace of the workload run. Arguments:
# folder, file list, top. The port trace is a VCD. The activity trace is a
# SAIF of every signal, names with a leading underscore included.
TRACE_BUILD          = verilator --binary --timing -j $(NUM_CORES) \
  --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module $(3) --Mdir $(1) -o bench -f $(2)
PORT_TRACE_BUILD     = $(call TRACE_BUILD,$(1),$(2),$(3)) --trace-vcd
ACTIVITY_TRACE_BUILD = $(call TRACE_BUILD,$(1),$(2),$(3)) --trace-saif --trace-underscore

# Arguments: folder, plusargs, trace file, levels below the DUT (0 for all).
# The seed is sign-off's, and registers start at zero as there.
TRACE_RUN            = $(1)/bench +verilator+seed+1 $(2) +trace_file=$(3) +trace_levels=$(4)
