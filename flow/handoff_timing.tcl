# Libraries of this corner alone, from the flow's settings
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set setting [string toupper $corner]_LIB_FILES
set file [open $::env(HANDOFF_VARS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set env\((\w+)\) } $line -> name] && $name eq $setting} {
    eval $line
  }
}
close $file

# DESIGN
foreach library $::env($setting) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# CLOCK INSERTION
# The ring registers also list under core_clk through the clock mux, whose
# select the case analysis holds in func, so they count for ring_clk alone.
set ring_pins {}
if {[llength [get_clocks -quiet ring_clk]] > 0} {
  set ring_pins [lmap pin [all_registers -clock ring_clk -edge_triggered -clock_pins] {get_full_name $pin}]
}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
      continue
    }
    if {$clock eq "core_clk" && [get_full_name $pin] in $ring_pins} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "handoff: %s %s %s insertion, %d registers, %.3f to %.3f ns, mean %.3f ns" $mode $corner $clock \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}

# SUMMARY
foreach check {max min} name {setup hold} {
  puts [format "handoff: %s %s %s worst slack %.3f ns, total negative %.3f ns, %d ends missed" $mode $corner $name \
    [sta::worst_slack -$check] [sta::total_negative_slack -$check] [sta::endpoint_violation_count $check]]
}

# REPORT
set report $::env(HANDOFF_REPORT)
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_check_types -max_delay -min_delay -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report

# MODE CONSTRAINTS
if {$::env(HANDOFF_SDC_OUT) ne ""} {
  write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
}
