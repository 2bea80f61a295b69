source [file join [file dirname [info script]] plan.tcl]

set ::place_faults {}
set block [ord::get_db_block]
set dbu $::plan(dbu)

# UNCONSTRAINED ENDPOINTS
set report [file join $::env(REPORTS_DIR) 3_3_unconstrained.rpt]
check_setup -verbose -unconstrained_endpoints > $report
# Tagged notes of the timer also land in the report. One of them comes from
# each scan lockup latch on the ring branch, which ends a bound between the
# two clocks because both reach that branch through the clock mux here. The
# path is still timed, so only the untagged lines of the check count.
set file [open $report]
set findings {}
foreach line [split [read $file] "\n"] {
  if {$line ne "" && ![regexp {^\[(WARNING|INFO) } $line]} {
    lappend findings $line
  }
}
close $file
if {[llength $findings] > 0} {
  lappend ::place_faults "unconstrained endpoints, listed in $report"
}

# SDC OBJECTS
# The flow keeps only the objects that its copy of the SDC found, so the
# project's file is read again with every lookup recorded that matches nothing.
proc record_unmatched {command args} {
  set flags {}
  set patterns {}
  set quiet 0
  set by_object 0
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -quiet { set quiet 1 }
      -of_objects { set by_object 1; lappend flags $word [lindex $args [incr i]] }
      -filter - -hsc { lappend flags $word [lindex $args [incr i]] }
      default {
        if {[string index $word 0] eq "-"} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
    }
  }
  if {!$quiet && !$by_object} {
    foreach pattern $patterns {
      if {[llength [unmatched_original_$command {*}$flags -quiet $pattern]] == 0} {
        lappend ::sdc_unmatched "$command $pattern"
      }
    }
  }
  return [unmatched_original_$command {*}$args]
}

set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set ::sdc_unmatched {}
foreach command $lookups {
  rename ::$command ::unmatched_original_$command
  interp alias {} ::$command {} record_unmatched $command
}
set read_fault [catch {read_sdc $::env(DRAYTONITE_SDC)} message]
foreach command $lookups {
  interp alias {} ::$command {}
  rename ::unmatched_original_$command ::$command
}
if {$read_fault} {
  lappend ::place_faults "SDC does not read: $message"
}
foreach lookup $::sdc_unmatched {
  lappend ::place_faults "SDC lookup matches nothing: $lookup"
}

# MACROS
proc box_um {box} {
  set dbu $::plan(dbu)
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

lassign $::plan(core) core_x0 core_y0 core_x1 core_y1
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend ::place_faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend ::place_faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid != 0 || $origin_y % $grid != 0} {
    lappend ::place_faults "macro $name is off the manufacturing grid"
  }
  if {[overlaps $box $::plan(keepout)]} {
    lappend ::place_faults "macro $name overlaps the keep-out"
  }
  foreach other $macros {
    if {[overlaps $box [lindex $other 1]]} {
      lappend ::place_faults "macro $name overlaps [lindex $other 0]"
    }
  }
  lappend macros [list $name $box]
}
if {[llength $macros] != [llength $::plan(places)]} {
  lappend ::place_faults "[llength $macros] macros found, [llength $::plan(places)] planned"
}

# SUPPLY PINS
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr floating
      if {$floating <= 10} {
        lappend ::place_faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$floating > 10} {
  lappend ::place_faults "[expr {$floating - 10}] more supply pins are not on a supply net"
}
foreach net_name {VDD VSS} {
  set grid_report [file join $::env(REPORTS_DIR) 3_3_grid_$net_name.rpt]
  if {[catch {check_power_grid -net $net_name -floorplanning -error_file $grid_report} message]} {
    lappend ::place_faults "grid of $net_name is not connected: $message"
  }
}

# REVISION CELLS
# Each bit of the ID revision field keeps its own tie cell and net, which a
# metal change reconnects.
set revision_nets {}
foreach bit {0 1 2 3} {
  set inst [$block findInst u_ring.u_revision.u_bit$bit]
  if {$inst eq "NULL" || ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend ::place_faults "revision tie cell u_ring.u_revision.u_bit$bit is missing"
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    lappend ::place_faults "revision tie cell u_ring.u_revision.u_bit$bit drives nothing"
  } elseif {[$net getName] in $revision_nets} {
    lappend ::place_faults "revision bits share the net [$net getName]"
  } else {
    lappend revision_nets [$net getName]
  }
}

# VERDICT
if {[llength $::place_faults] > 0} {
  foreach fault $::place_faults {
    puts "place check: $fault"
  }
  orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp-failed.odb
  error "place check: [llength $::place_faults] faults"
}
puts "place check: constraints, macros and supplies clean"
