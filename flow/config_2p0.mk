# ----------------------------------------------------------------------------
# config_2p0.mk : release 2.0 layout settings over release 1.0's
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Release 1.2's spare clusters, fixed on the rows between scan stitching and
# placement, so that placement flows round them. The mix, ties, boards and
# reach are release 1.2's settings (flow/eco_1p2.mk), derived in the design
# specification, section 13.
export PLACE_START                = spares

SPARES_SETTINGS = SPARE_MIX SPARE_REGISTER SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_HIGH_PINS \
  SPARE_PITCH SPARE_DENSE_PITCH SPARE_REACH SPARE_DENSE_UNITS TIE_FANOUT MACRO_PLACE_HALO

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The chip takes release 2.0 in release 1.2.1's place, so every pin stands
# where release 1.2.1 has it. The groups place the pins of the west and
# south edges by the netlist's connections, which differ between the two.
export PIN_PLACES                 = flow/pins_1p2p1.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The spares take 2.8% of the cells and 4.5% more wire in placement, and
# release 2.0's global routing ended 1 to 4 tracks over its reserve at a
# density of 0.70, at places that moved from run to run (run 28). A lower
# target spreads the cells further.
export PLACE_DENSITY              = 0.65

# Sign-off's extraction at the slow corner put a repair buffer's and a
# register's output 3% over their 300 fF limit, beyond the 15% that release
# 1.0's repairs keep in hand against the flow's own wire estimate (run 29),
# so release 2.0's repairs keep 25%.
export DESIGN_REPAIR_MARGIN       = 25

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The clock pins' slew is held to 150 ps at the slow corner. A buf_2 drives
# over 180 ps into a few leaf buffers across a cluster there, so the tree
# is built of buf_4 and larger, and no tree cell drives more than 4% of its
# capacitance limit (48 fF on a buf_4, about 100 ps at the slow corner
# before the wire). The kit's one clock gate drives its first buffer over
# up to 180 ps of wire, so that buffer stands beside the gate (run 28).
export CTS_BUFFERS                = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_MAX_CAP_DERATE         = 0.04
export CTS_BUFFER_AT_GATE         = 1

# An SRAM clock buffer's input on a net that a buf_4 drives took the net to
# 160 ps at the slow corner once the pins stood as release 1.2.1 has them,
# so the SRAM clocks tap only nets that larger cells drive (run 29).
export SRAM_CLOCK_TAP_CELLS       = sg13g2_buf_8 sg13g2_buf_16

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Incremental routing after the repair keeps the overflow of the first
# routes, so every net is routed again.
export ROUTE_AGAIN_AFTER_REPAIR   = 1
