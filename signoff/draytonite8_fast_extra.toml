# The kit's extra DRC rules on the 147.456 MHz grade's layout, for a run of the drc
# check alone (signoff run signoff/draytonite8_fast_extra.toml --only drc). The
# whole runs leave these rules out above 10,000 cells, as a release does; this
# configuration runs them once on the final GDS, with a raised patience.
include = ["signoff/draytonite8_fast.limits.toml", "signoff/draytonite8.power.toml"]
design = "build/derivative/fast/design.json"
patience = 8

[files]
synth = "build/synth/8/synth.v"
def = "build/flow/results/ihp-sg13g2/draytonite/lanes8_fast/6_final.def"
gds = "build/flow/results/ihp-sg13g2/draytonite/lanes8_fast/6_final.gds"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/draytonite8_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/draytonite8_fast.sdc"]
