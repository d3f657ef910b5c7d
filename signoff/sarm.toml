# ----------------------------------------------------------------------------
# sarm.toml : sign-off configuration of the SAR supervisor
# ----------------------------------------------------------------------------

include = ["signoff/sarm.limits.toml", "signoff/sarm_block.toml"]
design  = "design.json"

[files]
synth = "build/sarm/synth/sarm_synth.v"
def   = "build/sarm/final/sarm_final.def"
gds   = "build/sarm/final/sarm_final.gds"

# The extra rules run on one core and take over an hour on this die; a
# release run leaves them out as well. signoff/sarm_extra.toml runs them.
[decks]
extra_rules = false
