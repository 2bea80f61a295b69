# The kit's extra DRC rules on the production layout, for a run of the drc check alone
# (signoff run signoff/draytonite_eco_extra.toml --only drc). The whole runs leave
# these rules out above 10,000 cells, as a release does; this configuration
# runs them once on the final GDS, with a raised patience.
include = ["signoff/draytonite.limits.toml", "signoff/draytonite.power.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/synth/6/synth.v"
def = "build/eco/production/draytonite.def"
gds = "build/eco/production/draytonite.gds"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["eco/production.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/production.sdc"]
