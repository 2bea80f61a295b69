set directory $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set file [open $::env(HANDOFF_VARS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set env\((\w+)\) } $line -> name] && $name in {SLOW_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS}} {
    eval $line
  }
}
close $file

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $directory/draytonite.v
link_design draytonite

# MODE CLOCKS
# The written SDC sets no mode of its own, so the clocks and periods must be the mode's.
read_sdc $directory/draytonite_$mode.sdc
set core_period $::env(HANDOFF_CORE_PERIOD)
set expected [dict get [list func [list core_clk $core_period ring_clk 40.0] shift {core_clk 40.0}] $mode]
set found {}
foreach clock [all_clocks] {
  lappend found [get_name $clock] [format %g [get_property $clock period]]
}
set found [dict create {*}$found]
puts "sdc $mode: clocks $found"
if {[lsort [dict keys $found]] ne [lsort [dict keys $expected]]} {
  puts "FAIL  draytonite_$mode.sdc defines the clocks [dict keys $found], not [dict keys $expected]"
  exit 1
}
dict for {name period} $expected {
  if {abs([dict get $found $name] - $period) > 0.001} {
    puts "FAIL  draytonite_$mode.sdc gives $name a period of [dict get $found $name] ns, not $period ns"
    exit 1
  }
}
