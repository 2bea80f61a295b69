# Libraries of this corner alone, and the extraction inputs, from the flow's settings
set corner $::env(HANDOFF_CORNER)
set settings [list [string toupper $corner]_LIB_FILES RCX_RULES TECH_LEF]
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

# VIA RESISTANCE
# The flow's set_layer_rc leaves the cut layers of the database at a tenth of
# the kit's via resistance. Sign-off extracts with the technology LEF's values,
# so they are put back before extraction. The database is not written.
set tech [ord::get_db_tech]
set file [open $::env(TECH_LEF)]
set cut ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^LAYER\s+(\w+)} $line -> name]} {
    set cut [expr {[[$tech findLayer $name] getType] eq "CUT" ? $name : ""}]
  } elseif {[regexp {^END\s} $line]} {
    set cut ""
  } elseif {$cut ne "" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [$tech findLayer $cut] setResistance $ohms
  }
}
close $file

# PARASITICS
# The kit's reference rules are nominal. Sign-off times the slow corner at 1.12
# times their capacitance and the fast corner at 0.88, set by the SPEF's
# capacitance unit, and each view takes its corner's factor the same way.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)

set scale [dict get {slow 1.12 fast 0.88} $corner]
set file [open $::env(HANDOFF_SPEF)]
set spef [read $file]
close $file
if {[regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $scale PF" spef] != 1} {
  error "handoff: no capacitance unit of 1 PF in $::env(HANDOFF_SPEF)"
}
set file [open $::env(HANDOFF_SPEF) w]
puts -nonewline $file $spef
close $file
unset spef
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
