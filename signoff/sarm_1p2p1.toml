# ----------------------------------------------------------------------------
# sarm_1p2p1.toml : sign-off of release 1.2.1, the configuration lock
# ----------------------------------------------------------------------------

# Release 1.2.1 is a metal-only ECO on the routed layout of release 1.2: the
# lock is made of release 1.2's spare cells. Its design description leads
# into the patched source copy, and its synthesis netlist is that copy's.
name    = "sarm-1p2p1"
include = ["signoff/sarm.limits.toml", "signoff/sarm_block.toml"]
design  = "build/sarm_1p2p1/design.json"

[files]
synth = "build/sarm_1p2p1/synth/sarm_synth.v"
def   = "build/sarm_1p2p1/final/sarm_final.def"
gds   = "build/sarm_1p2p1/final/sarm_final.gds"

[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# What the ECO keeps
# ----------------------------------------------------------------------------

[frozen]
start  = "build/sarm_1p2/final/sarm_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal1", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_88_sdfrbpq_1_0"]
reason = """spare_88_sdfrbpq_1_0 is the spare register that holds the lock. Its clock pin \
leaves the tie cell of its cluster for the clock leaf net clknet_leaf_621_clk, so it is a new \
sink of the clock tree; no clock buffer is added, moved or resized"""

# ----------------------------------------------------------------------------
# The ECO's own targets
# ----------------------------------------------------------------------------

# From the plan of the specification's section on release 1.2.1, set before
# the first sign-off run of the plan: no cell added, removed, resized or
# moved, and the rerouted nets bounded by the plan's 43 changed nets (15
# new, 16 existing nets that gain or lose a pin, 12 tie nets) times the
# ratio of sign-off's count of rerouted nets to the nets that the spare
# stage made in release 1.2 (1,669 to 1,302), for the neighbours that the
# router moves.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 56
