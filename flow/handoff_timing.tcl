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
# The view is written in the functional mode, with the port budgets counted
# from this corner's clock arrival.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# CLOCK INSERTION
# The ring registers also list under core_clk through the clock mux, whose
# select the case analysis holds, so they count for ring_clk alone.
set ring_pins [lmap pin [all_registers -clock ring_clk -edge_triggered -clock_pins] {get_full_name $pin}]
foreach clock {core_clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    if {$clock eq "core_clk" && [get_full_name $pin] in $ring_pins} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "handoff: %s insertion at %s, %d registers, %.3f to %.3f ns, mean %.3f ns" $clock $corner \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING VIEW
write_timing_model -library_name draytonite_$corner $::env(HANDOFF_LIB)
