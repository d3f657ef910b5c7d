# ----------------------------------------------------------------------------
# sarm_1p2.toml : sign-off of release 1.2, spare cells
# ----------------------------------------------------------------------------

# Release 1.2 adds spare cells and their ties to the routed layout of
# release 1.1 and changes no function, so its design description and
# synthesis netlist are release 1.1's.
name    = "sarm-1p2"
include = ["signoff/sarm.limits.toml", "signoff/sarm_block.toml"]
design  = "build/sarm_1p1/design.json"

[files]
synth = "build/sarm_1p1/synth/sarm_synth.v"
def   = "build/sarm_1p2/final/sarm_final.def"
gds   = "build/sarm_1p2/final/sarm_final.gds"

[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# What the ECO keeps
# ----------------------------------------------------------------------------

[frozen]
start  = "build/sarm_1p1/final/sarm_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = """the cells named spare_* are the spare cells, their tie cells and the fill that \
closes the gaps beside them. Their outputs are unconnected and every input, the spare registers' \
clock pins too, is tied through a tie cell of the spare's cluster, so the function and the clock \
nets are release 1.1's; the 372 spare registers count as changes of the logic and the clock \
tree only because they are registers"""

# ----------------------------------------------------------------------------
# The ECO's own targets
# ----------------------------------------------------------------------------

# From the plan of the specification's section on spare cells, set before
# each sign-off run: 186 clusters of 17 spare cells and 7 tie cells added,
# no cell of release 1.1 removed, resized or moved, and the rerouted nets
# bounded by the 1,302 tie nets times the ratio of sign-off's count of
# rerouted nets to the stage's own in release 1.1 (2,860 to 1,892), for the
# neighbours that the router moves.
[[goal]]
figure = "cells_added"
min    = 4464
max    = 4464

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
max    = 1969
