# ----------------------------------------------------------------------------
# sarm_1p1.toml : sign-off of release 1.1, the trip record ECO
# ----------------------------------------------------------------------------

# Release 1.1 is a functional ECO on the routed layout of release 1.0. Its
# design description leads into the patched source copy that make builds
# from eco/, and its files are the ECO's final layout and the synthesis of
# the patched sources. The cells that the ECO adds and removes are listed
# in signoff/sarm_1p1_frozen.toml, which scripts/eco_frozen writes.
name    = "sarm-1p1"
include = ["signoff/sarm.limits.toml", "signoff/sarm_block.toml", "signoff/sarm_1p1_frozen.toml"]
design  = "build/sarm_1p1/design.json"

[files]
synth = "build/sarm_1p1/synth/sarm_synth.v"
def   = "build/sarm_1p1/final/sarm_final.def"
gds   = "build/sarm_1p1/final/sarm_final.gds"

[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# What the ECO keeps
# ----------------------------------------------------------------------------

[frozen]
start  = "build/sarm/final/sarm_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """the cells named eco_* are the ECO's own: copies of the changed registers' \
fan-in cones, their repair and hold buffers, leaf clock buffers for the new registers, and \
fill in the gaps that they leave; the 99 registers named are the new ones of the trip \
record and of the 32-bit boundary number, which join the clock tree and the scan chains; \
the removed cells are the gates of the replaced cones that were left without a load"""

# ----------------------------------------------------------------------------
# The ECO's own targets
# ----------------------------------------------------------------------------

# Set before the sign-off run of record from the ECO stage's report (1,103
# cells added, 468 removed, none resized or moved) and from sign-off's count
# of rerouted nets on the same layout in a partial run (2,860), each with 10%
# above it; no cell of release 1.0 may move or change size.
[[goal]]
figure = "cells_added"
max    = 1215

[[goal]]
figure = "cells_removed"
max    = 515

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3150
