# ----------------------------------------------------------------------------
# sarm_extra.toml : the kit's extra DRC rules on the layout of sarm.toml
# ----------------------------------------------------------------------------

# The same limits, block settings and files as signoff/sarm.toml, with the
# kit's extra rules turned on. Run with --only drc and an --out of its own;
# the extra rules run on one core.
name    = "sarm-extra"
include = ["signoff/sarm.limits.toml", "signoff/sarm_block.toml"]
design  = "design.json"

[files]
synth = "build/sarm/synth/sarm_synth.v"
def   = "build/sarm/final/sarm_final.def"
gds   = "build/sarm/final/sarm_final.gds"

[decks]
extra_rules = true
