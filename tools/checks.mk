# ----------------------------------------------------------------------------
# checks.mk : four-state simulator commands of the checks
# ----------------------------------------------------------------------------

# Poppy compiles and runs at once and exits 1 on $error or a failed
# assertion. Arguments: file list, top, seed. The kit's SRAM model keeps its
# behavioural core behind FUNCTIONAL.
FOUR_STATE_SIM = poppy sim -D FUNCTIONAL --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3)

# The same run with a fixed number of simulation and build threads, so that
# it repeats exactly. Arguments: file list, top, seed, threads.
FOUR_STATE_SIM_THREADS = $(call FOUR_STATE_SIM,$(1),$(2),$(3)) --threads $(4) --build-threads $(4)
