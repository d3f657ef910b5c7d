# ----------------------------------------------------------------------------
# sarm_block.toml : macros, modes, insertions and crossings of the SAR
# supervisor, shared by every sign-off configuration of the block
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sarm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sarm_shift.sdc"]

# ----------------------------------------------------------------------------
# Layout insertions
# ----------------------------------------------------------------------------

# scan flops and chains, stitched after the first placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, the chains and the gates on the scan outputs are put in by the layout flow"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the subordinate serves SEQ and NONSEQ alike, so only HTRANS[1] tells a transfer from IDLE and BUSY"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# the handshake's request, acknowledge and core-ready levels
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_ahb.request_q", "u_control.u_bridge.acknowledge_q", "u_control.u_bridge.core_ready_q"]
reason = "four-phase handshake levels, each through a two-flop synchronizer into the other clock"

# the fabric reset, synchronized into the core to drop a pending request
[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_control.u_bridge.u_fabric_reset.stage1_q", "u_control.u_bridge.u_fabric_reset.stage2_q"]
modes  = ["func"]
reason = "the fabric reset asserts at once and is released through the core's reset synchronizer"

# request data, held while the request is high
[[crossing]]
scheme = "qualified"
from   = ["u_control.u_ahb.write_q", "u_control.u_ahb.wdata_q", "u_control.u_ahb.addr_q"]
to     = ["u_control.u_bridge.write_q", "u_control.u_bridge.wdata_q", "u_control.u_bridge.addr_q"]
reason = "copied once by the core after the synchronized request has risen, and held by the fabric while the request is high"

# answer data, held while the acknowledge is high
[[crossing]]
scheme = "qualified"
from   = ["u_control.u_bridge.error_q", "u_control.u_bridge.rdata_q"]
to     = ["u_control.u_ahb.hreadyout_q", "u_control.u_ahb.hresp_q", "u_control.u_ahb.state_q", "u_control.u_ahb.hrdata_q"]
reason = "taken by the subordinate only after the synchronized acknowledge has risen, and held until the request falls"
