# ----------------------------------------------------------------------------
# config_2p0.mk : release 2.0 layout settings over release 1.0's
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Release 1.2's spare clusters, fixed on the rows between scan stitching and
# placement, so that placement flows round them. The mix, ties, boards and
# reach keep release 1.2's names and values, derived in the design
# specification, section 13.
export PLACE_START                = spares

# Cells of one cluster, as cell and count
export SPARE_MIX                  = \
  sg13g2_sdfrbpq_1 2 \
  sg13g2_nand2_1   3 \
  sg13g2_nor2_1    1 \
  sg13g2_a21oi_1   1 \
  sg13g2_o21ai_1   1 \
  sg13g2_a22oi_1   2 \
  sg13g2_mux2_1    1 \
  sg13g2_xor2_1    1 \
  sg13g2_xnor2_1   1 \
  sg13g2_inv_1     1 \
  sg13g2_inv_4     1 \
  sg13g2_buf_1     1 \
  sg13g2_buf_4     1
export SPARE_REGISTER             = sg13g2_sdfrbpq_1

# Ties: the register's reset high, every other input low, the register's
# clock too
export SPARE_TIE_LOW              = sg13g2_tielo
export SPARE_TIE_HIGH             = sg13g2_tiehi
export SPARE_HIGH_PINS            = RESET_B

# Sites on a checkerboard of the pitch lie within it of every point, and
# the other 20 um of the reach are for the spread of a cluster round its
# site. The control port and the margin unit get a second board of
# 130/sqrt(2) um.
export SPARE_PITCH                = 130
export SPARE_DENSE_PITCH          = 92
export SPARE_REACH                = 150
export SPARE_DENSE_UNITS          = u_control.* u_compute.u_margin.*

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
