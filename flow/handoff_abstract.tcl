read_db $::env(HANDOFF_ODB)

# The block's pins and its TopMetal1 supply straps stay open to the chip, and
# every layer that the block uses below them is blocked whole.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
