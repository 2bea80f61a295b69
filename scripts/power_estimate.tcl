set start [clock seconds]

# DESIGN
# The database where the layout tool reads it, else its DEF copy
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
if {[info exists ::env(POWER_ODB)]} {
  read_db $::env(POWER_ODB)
} else {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_def $::env(POWER_DEF)
}
set ::env(SIGNOFF_MODE) $::env(POWER_MODE)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_cmd_units -time ns

# PARASITICS
set parasitics $::env(POWER_PARASITICS)
if {$parasitics in {placement global_routing}} {
  source $::env(POWER_SETRC)
  estimate_parasitics -$parasitics
} elseif {[file isfile $parasitics]} {
  read_spef $parasitics
} else {
  puts "power: FAIL, no parasitics from $parasitics (placement, global_routing or a SPEF file)"
  exit 1
}

# ACTIVITY
# read_saif matches pins, and the simulator writes one entry a net of the flat
# netlist, so each net's toggles are given to every pin on it here. A window
# that ends before the run does is the difference of two dumps.
proc read_activity {path scope} {
  set file [open $path]
  set levels {}
  set blocks {}
  set unit 0
  set duration 0
  set nets {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $line -> count name]} {
      set unit [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $name]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> length]} {
      set duration [expr {$length * $unit}]
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend levels [string map {\\ {}} $name]
      lappend blocks instance
    } elseif {$line eq "(NET"} {
      lappend blocks net
    } elseif {$line eq ")"} {
      if {[lindex $blocks end] eq "instance"} {
        set levels [lrange $levels 0 end-1]
      }
      set blocks [lrange $blocks 0 end-1]
    } elseif {$levels eq $scope && [lindex $blocks end] eq "net"} {
      if {![regexp {^\((\S+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TX \d+\)\s*\(TC (\d+)\)} $line -> name low high toggles]} {
        close $file
        error "$path: a net entry that is not understood: $line"
      }
      dict set nets [string map {\\ {}} $name] [list $low $high $toggles]
    }
  }
  close $file
  if {$duration <= 0 || [dict size $nets] == 0} {
    error "$path: no duration or no net under [join $scope /]"
  }
  return [list $duration $nets]
}

set scope [split $::env(POWER_SCOPE) /]
if {[catch {
  lassign [read_activity $::env(POWER_SAIF) $scope] duration activity
  if {$::env(POWER_SAIF_AFTER) ne ""} {
    lassign [read_activity $::env(POWER_SAIF_AFTER) $scope] after_duration after
    set duration [expr {$duration - $after_duration}]
    dict for {name counts} $activity {
      if {[dict exists $after $name]} {
        dict set activity $name [lmap count $counts later [dict get $after $name] {expr {$count - $later}}]
      }
    }
  }
} message]} {
  puts "power: FAIL, $message"
  exit 1
}

set nets {}
foreach net [get_nets *] {
  dict set nets [string map {\\ {}} [get_full_name $net]] $net
}
set annotated {}
set missing 0
dict for {name counts} $activity {
  if {![dict exists $nets $name]} {
    incr missing
    continue
  }
  lassign $counts low high toggles
  set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
  set pins [get_pins -quiet -of_objects [dict get $nets $name]]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density [expr {$toggles / $duration}] -duty $duty
  }
  foreach pin $pins {
    dict set annotated [get_full_name $pin] 1
  }
}
puts [format "power: %d nets in the dump over %.3f us, %d of them not in the design" [dict size $activity] \
  [expr {$duration / 1000.0}] $missing]

# COVERAGE
# Pins of library cells that are on a net, as report_power counts them
set total 0
set covered 0
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      continue
    }
    incr total
    incr covered [dict exists $annotated [get_full_name $pin]]
  }
}
set share [expr {$total > 0 ? 100.0 * $covered / $total : 0.0}]
puts [format "power: %d of %d pins have activity from the dump (%.2f%%)" $covered $total $share]
if {$share < $::env(POWER_MIN_SHARE)} {
  puts "power: FAIL, fewer than $::env(POWER_MIN_SHARE)% of pins have activity from the dump"
  exit 1
}

# REPORTS
report_power -digits 6 > $::env(POWER_REPORT)
report_power -digits 6

# INSTANCE TABLE
# Columns as in sign-off's instances.tsv, in watts, names without escapes
set instances [get_cells *]
set cells {}
foreach inst $instances {
  dict set cells [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name]
}
set listing $::env(POWER_TABLE).txt
report_power -instances $instances -digits 9 > $listing
set file [open $listing]
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set rows 0
set number {[-+0-9.eE]+}
while {[gets $file line] >= 0} {
  if {[regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+(\\S+)\\s*$" $line -> internal switching \
         leakage sum name]} {
    set name [string map {\\ {}} $name]
    puts $table [join [list $name [dict get $cells $name] $internal $switching $leakage $sum] \t]
    incr rows
  }
}
close $table
close $file
file delete $listing
if {$rows != [llength $instances]} {
  puts "power: FAIL, $rows rows in $::env(POWER_TABLE) for [llength $instances] instances"
  exit 1
}
puts "power: $rows instances in $::env(POWER_TABLE), [expr {[clock seconds] - $start}] s"
