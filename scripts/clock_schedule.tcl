# Libraries of this corner alone, from the flow's settings
set corner $::env(SCHEDULE_CORNER)
set setting [string toupper $corner]_LIB_FILES
set file [open $::env(SCHEDULE_VARS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set env\((\w+)\) } $line -> name] && $name eq $setting} {
    eval $line
  }
}
close $file
if {![info exists ::env($setting)]} {
  error "clock-schedule: no $setting in $::env(SCHEDULE_VARS)"
}

# DESIGN
foreach library $::env($setting) {
  read_liberty $library
}
read_db $::env(SCHEDULE_ODB)
read_spef $::env(SCHEDULE_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SCHEDULE_SDC)

# LIMITS
# Each read clock's lead over every bit of its read register, and the spread
# of the registers' arrivals, in ns. The bounds and the read clock's slew
# limit apply at slow; at fast every lead must stay positive.
lassign $::env(SCHEDULE_FEATURE_LEAD) feature_low feature_high
lassign $::env(SCHEDULE_MODEL_LEAD) model_low model_high
set spread_limit $::env(SCHEDULE_SPREAD)
set slew_limit $::env(SCHEDULE_SLEW)

# A tree that clocks a macro with its read registers, as the 6-lane base
# does, has no lead to keep at fast, and the compact part has eight macros.
set ahead 1
if {[info exists ::env(SCHEDULE_AHEAD)]} {
  set ahead $::env(SCHEDULE_AHEAD)
}
set expected_macros 10
if {[info exists ::env(SCHEDULE_MACROS)]} {
  set expected_macros $::env(SCHEDULE_MACROS)
}
set failures 0

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# INSERTION DELAY
# The ring registers also list under core_clk through the clock mux, so
# they count for ring_clk alone.
set ring_pins [lmap pin [all_registers -clock ring_clk -edge_triggered -clock_pins] {get_full_name $pin}]
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
    continue
  }
  if {[get_full_name $pin] in $ring_pins} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] < 1000} {
  error "clock-schedule: only [llength $arrivals] core_clk registers found"
}
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
set spread [expr {$high - $low}]
set verdict ok
if {$corner eq "slow" && $spread > $spread_limit} {
  set verdict "over $spread_limit"
  incr failures
}
puts [format "clock-schedule: %s core_clk insertion %.3f ns mean, %.3f to %.3f ns over %d registers, spread %.3f ns %s" \
  $corner [mean $arrivals] $low $high [llength $arrivals] $spread $verdict]

# READ CLOCKS
set macros 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $macro]
  set clock_pin [get_pins $name/A_CLK]
  set macro_arrival [get_property $clock_pin arrival_max_rise]
  if {$macro_arrival eq "" || $macro_arrival eq "INF" || $macro_arrival eq "-INF"} {
    puts "clock-schedule: $name/A_CLK has no clock arrival"
    incr failures
    continue
  }
  set prefix [regsub {u_macro$} $name read_data]
  set register_arrivals {}
  foreach pin [get_pins -quiet "${prefix}\\\[*\\\]*/CLK"] {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $register_arrivals] == 0} {
    puts "clock-schedule: no read register found for $name"
    incr failures
    continue
  }
  set lead_low [expr {[tcl::mathfunc::min {*}$register_arrivals] - $macro_arrival}]
  set lead_high [expr {[tcl::mathfunc::max {*}$register_arrivals] - $macro_arrival}]
  set slew [get_property $clock_pin slew_max_rise]
  if {[string match u_features.* $name]} {
    set bounds [list $feature_low $feature_high]
  } else {
    set bounds [list $model_low $model_high]
  }
  set verdict ok
  if {$corner eq "slow" && ($lead_low < [lindex $bounds 0] || $lead_high > [lindex $bounds 1])} {
    set verdict "outside $bounds"
    incr failures
  } elseif {$corner eq "slow" && $slew > $slew_limit} {
    set verdict "slew over $slew_limit"
    incr failures
  } elseif {$ahead && $lead_low <= 0} {
    set verdict "not ahead"
    incr failures
  }
  puts [format "clock-schedule: %s %s A_CLK %.3f ns, slew %.3f ns, %d read registers, lead %.3f to %.3f ns %s" \
    $corner $name $macro_arrival $slew [llength $register_arrivals] $lead_low $lead_high $verdict]
  incr macros
}
if {$macros != $expected_macros} {
  puts "clock-schedule: $macros of $expected_macros macros checked"
  incr failures
}

if {$failures > 0} {
  puts "CLOCK SCHEDULE FAIL ($failures)"
  exit 1
}
puts "CLOCK SCHEDULE PASS"
