# ----------------------------------------------------------------------------
# sarm_2p0.toml : sign-off of release 2.0, the low-power layout
# ----------------------------------------------------------------------------

# Release 2.0 is release 1.2.1's function laid out anew from synthesis. Its
# design description leads into the patched source copy.
name    = "sarm-2p0"
include = ["signoff/sarm.limits.toml", "signoff/sarm_block.toml"]
design  = "build/sarm_2p0/design.json"

[files]
synth = "build/sarm_2p0/synth/sarm_synth.v"
def   = "build/sarm_2p0/final/sarm_final.def"
gds   = "build/sarm_2p0/final/sarm_final.gds"

# The extra rules run on one core and take over an hour on this die.
# signoff/sarm_extra.toml runs them on release 2.0's layout.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# What the chip keeps
# ----------------------------------------------------------------------------

[frozen]
start  = "build/sarm_1p2p1/final/sarm_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = """the chip takes release 2.0 in release 1.2.1's place, so the outline, the ports and \
their pins stay as they are; everything inside the outline is laid out anew"""

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# 15% below release 1.2.1's 30.67 mW on the same workload at the same
# period (run 26)
[[goal]]
figure = "power_mw"
max    = 26.0

# The measures of the specification's section on release 2.0 are expected
# to take 10.5 mW from the registers and 4.4 mW from the clock network;
# each group's goal is release 1.2.1's figure (run 26) less three quarters
# of its expected saving.
[[goal]]
figure = "sequential_power_mw"
max    = 9.26

[[goal]]
figure = "clock_power_mw"
max    = 7.26
