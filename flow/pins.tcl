source [file join [file dirname [info script]] plan.tcl]

# PIN GROUPS
# Each group is centred on its target and kept in bit order (dictionary
# order of the port names), west to east or south to north.
set block [ord::get_db_block]
set groups {
  features north {feat_*}
  model    west  {model_*}
  results  east  {result_*}
  ring     south {ring_in_* ring_out_*}
  spine    south {*}
}
set placed {}
set members {}
foreach {group edge patterns} $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $placed $name]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        dict set placed $name $group
        break
      }
    }
  }
  dict set members $group [lsort -dictionary $names]
}

# TARGETS
lassign $::plan(die) die_x0 die_y0 die_x1 die_y1
lassign $::plan(core) core_x0 core_y0 core_x1 core_y1
set keepout_y0 [lindex $::plan(keepout) 1]
if {[info exists ::plan(pin_targets)]} {
  set targets $::plan(pin_targets)
} else {
  set targets [dict create \
    features [list $::plan(spine_center) $::plan(feature_gap_x0) $::plan(feature_gap_x1)] \
    model    [list [expr {($::plan(pairs_top) + $::plan(pairs_bottom)) / 2.0}] $core_y0 $core_y1] \
    results  [list [expr {($core_y0 + $keepout_y0) / 2.0}] $core_y0 [expr {$keepout_y0 - $::plan(halo)}]] \
    ring     [list [expr {($::plan(east_column_x0) + $core_x1) / 2.0}] $::plan(east_column_x0) $core_x1] \
    spine    [list $::plan(spine_center) $::plan(spine_x0) $::plan(spine_x1)]]
}

# PLACEMENT
foreach {group edge patterns} $groups {
  set names [dict get $members $group]
  if {[llength $names] == 0} {
    error "pins: no port for group $group"
  }
  lassign [dict get $targets $group] center low high
  if {$edge in {north south}} {
    set layer Metal4
    set pitch [expr {$::plan(pin_tracks) * $::plan(x_pitch)}]
    set track $::plan(x_pitch)
  } else {
    set layer Metal3
    set pitch [expr {$::plan(pin_tracks) * $::plan(y_pitch)}]
    set track $::plan(y_pitch)
  }
  set span [expr {([llength $names] - 1) * $pitch}]
  set first [snap [expr {$center - $span / 2.0}] $track]
  set last [expr {$first + $span}]
  if {$first < $low || $last > $high} {
    error [format "pins: group %s spans %.2f to %.2f, outside %.2f to %.2f" $group $first $last $low $high]
  }
  set position $first
  foreach name $names {
    switch $edge {
      north { set location [list $position $die_y1] }
      south { set location [list $position $die_y0] }
      west  { set location [list $die_x0 $position] }
      east  { set location [list $die_x1 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  puts [format "pins: %-8s %3d on the %s edge, %s, %.2f to %.2f" $group [llength $names] $edge $layer $first $last]
}
