read_db $::env(HANDOFF_ODB)

# The block's pins and its TopMetal1 supply straps stay open to the chip, and
# every layer that the block uses below them is blocked whole.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# NETLIST
# Fill and decap cells have no signal pin and stay out. The antenna diode stays
# in, since the SPEF and the chip's LVS both see it.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $::env(HANDOFF_NETLIST)
