# The kit's extra DRC rules on the metal fix layout, for a run of the drc check alone
# (signoff run signoff/draytonite_metal_extra.toml --only drc). The whole runs leave
# these rules out above 10,000 cells, as a release does; this configuration
# runs them once on the final GDS, with a raised patience.
include = ["signoff/draytonite.limits.toml", "signoff/draytonite.power.toml"]
# The patched RTL and bench of the metal fix, written by make metal-source
design = "build/eco/metal/design.json"
patience = 8

[files]
synth = "build/eco/metal/synth/synth.v"
def = "build/eco/metal/layout/draytonite.def"
gds = "build/eco/metal/layout/draytonite.gds"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["eco/production.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/production.sdc"]
