# ----------------------------------------------------------------------------
# sarm_extra.toml : the kit's extra DRC rules on a release's layout
# ----------------------------------------------------------------------------

# The same limits and block settings as signoff/sarm.toml, with the kit's
# extra rules turned on. Run with --only drc and an --out of its own; the
# extra rules run on one core. build names the release's build folder and
# suffix the release, for example -D build=build/sarm_1p2 -D suffix=-1p2.
name    = "sarm-extra$suffix"
include = ["signoff/sarm.limits.toml", "signoff/sarm_block.toml"]
design  = "design.json"

[vars]
build  = "build/sarm"
suffix = ""

[files]
synth = "build/sarm/synth/sarm_synth.v"
def   = "$build/final/sarm_final.def"
gds   = "$build/final/sarm_final.gds"

[decks]
extra_rules = true
