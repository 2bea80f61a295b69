# The kit's extra DRC rules on the compact layout, for a run of the drc check alone
# (signoff run signoff/draytonite_compact_extra.toml --only drc). The whole runs leave
# these rules out above 10,000 cells, as a release does; this configuration
# runs them once on the final GDS, with a raised patience.
include = ["signoff/draytonite_compact.limits.toml", "signoff/draytonite_compact.power.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/synth/6/synth.v"
def = "build/flow/results/ihp-sg13g2/draytonite/compact/6_final.def"
gds = "build/flow/results/ihp-sg13g2/draytonite/compact/6_final.gds"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["eco/production.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/production.sdc"]
