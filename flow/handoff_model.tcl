# Libraries of this corner alone, and the extraction rules, from the flow's settings
set corner $::env(HANDOFF_CORNER)
set settings [list [string toupper $corner]_LIB_FILES RCX_RULES]
set file [open $::env(HANDOFF_VARS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set env\((\w+)\) } $line -> name] && $name in $settings} {
    eval $line
  }
}
close $file

# DESIGN
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same wires.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# write_timing_model would count the driving cell into every arc, so the
# constraints are read with set_driving_cell as a no-op. The view is written
# in the functional mode.
proc set_driving_cell {args} {}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# TIMING VIEW
write_timing_model -library_name draytonite_$corner $::env(HANDOFF_LIB)
