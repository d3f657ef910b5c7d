# ----------------------------------------------------------------------------
# config.mk : layout settings of the SAR supervisor, by stage
# ----------------------------------------------------------------------------

export DESIGN_NAME                = sarm
export PLATFORM                   = ihp-sg13g2
export NUM_CORES                  = 8
export SRAM_MACRO                 = RM_IHPSG13_1P_1024x64_c2_bm_bist
export CORNERS                    = slow fast

COMMON_SETTINGS = DESIGN_NAME PLATFORM NUM_CORES SRAM_MACRO CORNERS

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The L: a box with its northeast corner notched out for the receiver.
# The margins are whole sites (0.48) in x and whole rows (3.78) in y.
export DIE_AREA                   = 0 0 3220 2480
export CORE_MARGIN                = 20.16 22.68
export NOTCH_AREA                 = 1900 1270 3220 2480
export NOTCH_MARGIN               = 10
export PLACE_SITE                 = CoreSite

# Standard cells entering placement over the L less the SRAMs and halos
export CORE_UTILIZATION           = 62
export CORE_UTILIZATION_TOLERANCE = 2

# Each SRAM by instance pattern: lower-left x y and orientation. R90 puts
# the pin edge east and R270 west. Every pair faces one channel that holds
# its engines or the coefficient control, so no channel lies against the
# die edge or the notch.
export MACRO_PLACE_HALO           = 10
export MACRO_PLACEMENT            = \
  *g_bank?0?.*u_macro     20.16 22.68 R90 \
  *g_bank?1?.*u_macro    730.26 22.68 R270 \
  *g_bank?2?.*u_macro   1086.72 22.68 R90 \
  *g_bank?3?.*u_macro   1796.82 22.68 R270 \
  *g_bank?4?.*u_macro   2153.28 22.68 R90 \
  *g_bank?5?.*u_macro   2863.22 22.68 R270 \
  *g_bank?6?.*u_macro     20.16 1672.52 R90 \
  *g_bank?7?.*u_macro    638.62 1672.52 R270 \
  *coef*?0?.*u_macro    995.08 1672.52 R90 \
  *coef*?1?.*u_macro   1553.54 1672.52 R270

# Pin groups: ports (a bus range may be given), the face and the span along
# it in microns. The faces are the die edges (west, south) and the notch
# faces (notch_west, notch_south), which lie inside the box. The short west
# face of the notch takes two channels of the sample bus and the long south
# face six, so that few routes turn the notch's inner corner. Both stop 30
# and 80 um short of the corner.
export PIN_LAYER_HORIZONTAL       = Metal3
export PIN_LAYER_VERTICAL         = Metal4
export PIN_GROUPS                 = \
  ahb          {ahb_*}                                 west         840 1140 \
  clocks       {clk hclk rst_n hresetn test_mode}      west        1150 1190 \
  scan         {scan_*}                                west        1200 1460 \
  sample_west  {smp_data[191:144]}                     notch_west  1300 1640 \
  sample_south {smp_valid smp_ready smp_data[143:0]}   notch_south 1980 3150 \
  interlock    {trip_* mrg_*}                          south       1500 1720

# place_pin commands that put every pin where an earlier layout has it;
# none in release 1.0, whose pins are placed by the groups above
export PIN_PLACES                 =

# Soft blockages keep cells out of two places where routes turn and global
# routing ran short of tracks on the earlier outline: a strip under the
# south ends of the coefficient SRAMs and their channel's mouth, and a
# strip of 70 by 120 um under the notch's inner corner, through which the
# middle band's routes pass east and west.
export PLACE_SOFT_BLOCKAGES       = \
   985.08 1602.52 1890.00 1662.52 \
  1840.00 1190.00 1960.00 1260.00

# Regions of the plan, by which placement density is reported
export FLOORPLAN_REGIONS          = \
  south_channel_west    366.62   22.68  720.26  817.16 \
  south_channel_middle 1433.18   22.68 1786.82  817.16 \
  south_channel_east   2499.74   22.68 2853.22  817.16 \
  middle_band            20.16  817.16 3199.84 1260.00 \
  arm_below_srams        20.16 1260.00 1890.00 1662.52 \
  north_channel_banks   366.62 1662.52  628.62 2457.00 \
  north_channel_coef   1341.54 1662.52 1543.54 2457.00

FLOORPLAN_SETTINGS = DIE_AREA CORE_MARGIN NOTCH_AREA NOTCH_MARGIN PLACE_SITE \
  CORE_UTILIZATION CORE_UTILIZATION_TOLERANCE \
  MACRO_PLACE_HALO MACRO_PLACEMENT PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL \
  PIN_GROUPS PIN_PLACES PLACE_SOFT_BLOCKAGES FLOORPLAN_REGIONS

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Metal1 rails, Metal5 straps across the rows, TopMetal1 straps as the
# supply pins. Over the SRAMs the TopMetal1 straps cross their Metal4
# stripes and reach them through Metal5.
export PDN_RAIL_WIDTH             = 0.44
export PDN_M5_WIDTH               = 2.0
export PDN_M5_PITCH_ROWS          = 16
export PDN_TM1_WIDTH              = 4.0
export PDN_TM1_PITCH              = 50.0
export PDN_TM1_OFFSET             = 12.0

PDN_SETTINGS = PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_PITCH_ROWS \
  PDN_TM1_WIDTH PDN_TM1_PITCH PDN_TM1_OFFSET

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS                = 16
export SCAN_BALANCE_PCT           = 5
export SCAN_LOCKUP_CELL           = sg13g2_dllrq_1
export SCAN_OUTPUT_GATE           = sg13g2_and2_1
export SCAN_SYNC_FIRST            = *stage1_q*

# scan_en tree: groups of the fan-out limit, and a strong buffer for a
# group whose box with its buffer spans more than this many microns
export SCAN_ENABLE_FANOUT         = 8
export SCAN_ENABLE_BUFFER         = sg13g2_buf_4
export SCAN_ENABLE_STRONG_BUFFER  = sg13g2_buf_16
export SCAN_ENABLE_STRONG_SPAN    = 300

SCAN_SETTINGS = SCAN_CHAINS SCAN_BALANCE_PCT SCAN_LOCKUP_CELL \
  SCAN_OUTPUT_GATE SCAN_SYNC_FIRST SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFER \
  SCAN_ENABLE_STRONG_BUFFER SCAN_ENABLE_STRONG_SPAN

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Stage that placement starts from: scan, or spares where the spare
# clusters stand fixed first. The stage's input follows it, so the setting
# stays out of PLACE_SETTINGS.
export PLACE_START                = scan
export PLACE_DENSITY              = 0.70
export PORT_BUFFER_CELL           = sg13g2_buf_4
# One tie for each run of flops within the fan-out limit and a short span
export TIE_FANOUT                 = 8
export TIE_SPAN                   = 60
# Sign-off extracts about a tenth more wire load than the flow's rules, so
# slew and load repairs keep 15% of each limit in hand.
export DESIGN_REPAIR_MARGIN       = 15
# Sign-off read up to 0.38 ns less setup slack than the flow's extraction
# (run 3, a register read path with long wires), so setup repair aims this
# much beyond the clock.
export SETUP_SLACK_MARGIN         = 0.45
export TNS_END_PERCENT            = 100
export DONT_USE_CELLS             = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_sdfbbp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 \
  sg13g2_ebufn_* sg13g2_einvn_*

PLACE_SETTINGS = PLACE_DENSITY PORT_BUFFER_CELL TIE_FANOUT TIE_SPAN DESIGN_REPAIR_MARGIN \
  SETUP_SLACK_MARGIN TNS_END_PERCENT DONT_USE_CELLS

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The IHP fan-out limit of 8 binds the leaves too.
export CTS_BUFFERS                = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE           = 8
export CTS_CLUSTER_DIAMETER       = 60
# Share of a tree cell's capacitance limit that it may drive; the tree
# builder's own in release 1.0
export CTS_MAX_CAP_DERATE         =
# A gate's only buffer moved beside the gate after the tree is built
export CTS_BUFFER_AT_GATE         = 0
export SRAM_CLOCK_ADVANCE         = 1.0
export SRAM_CLOCK_BUFFER          = sg13g2_buf_8
# Cells that may drive the net that an SRAM clock buffer taps; any in
# release 1.0
export SRAM_CLOCK_TAP_CELLS       =
export HOLD_SLACK_MARGIN          = 0.10

CTS_SETTINGS = CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_CAP_DERATE CTS_BUFFER_AT_GATE DESIGN_REPAIR_MARGIN \
  SETUP_SLACK_MARGIN TNS_END_PERCENT SRAM_CLOCK_ADVANCE SRAM_CLOCK_BUFFER SRAM_CLOCK_TAP_CELLS \
  HOLD_SLACK_MARGIN

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER          = Metal2
export MAX_ROUTING_LAYER          = Metal5
# Tracks kept in reserve for detailed routing, by layer
export ROUTING_LAYER_ADJUSTMENTS  = Metal2 0.20 Metal3 0.20 Metal4 0.20 Metal5 0.20
# Global routing of every net after the repair on global routes, in place
# of incremental routing of the changed nets
export ROUTE_AGAIN_AFTER_REPAIR   = 0
export ANTENNA_CELL               = sg13g2_antennanp
export ANTENNA_ITERATIONS         = 5

ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENTS ROUTE_AGAIN_AFTER_REPAIR \
  DESIGN_REPAIR_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT HOLD_SLACK_MARGIN \
  ANTENNA_CELL ANTENNA_ITERATIONS

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The ECO on the routed database repairs a scene whose slack on the flow's
# extraction is below these margins, the same as the route stage aims at.
export ECO_SETUP_MARGIN           = 0.45
export ECO_HOLD_MARGIN            = 0.10

ECO_SETTINGS = ECO_SETUP_MARGIN ECO_HOLD_MARGIN DONT_USE_CELLS

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Decap cells break the kit's rule M1.b, so the rows get fill cells only.
export FILL_CELLS                 = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

FINISH_SETTINGS = FILL_CELLS
