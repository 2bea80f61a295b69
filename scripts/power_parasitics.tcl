# DESIGN
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_ODB)
set ::env(SIGNOFF_MODE) $::env(POWER_MODE)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# PARASITICS
# The stage's own estimate, as the flow's repairs saw it, unless a SPEF of the
# stage is given
set parasitics $::env(POWER_PARASITICS)
if {$parasitics in {placement global_routing}} {
  source $::env(POWER_SETRC)
  estimate_parasitics -$parasitics -spef_file $::env(POWER_SPEF)
}

# LAYOUT
write_def $::env(POWER_DEF)
