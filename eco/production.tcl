# FLOW SETTINGS
# Libraries, extraction rules and fill cells are taken from the base layout's own settings.
set settings {SLOW_LIB_FILES FAST_LIB_FILES RCX_RULES PLATFORM_DIR FILL_CELLS}
set file [open $::env(ECO_VARS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set env\((\w+)\) } $line -> name] && $name in $settings} {
    eval $line
  }
}
close $file

set results $::env(ECO_RESULTS)
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
file mkdir $results

# CORNERS
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}

# ROUTED BASE
read_db $::env(ECO_BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# PARASITICS
# Nets that the ECO changes are estimated from their placement, and every other
# net keeps the wires extracted from the base. The kit's rules are nominal,
# while sign-off times slow at 12% more capacitance and fast at 12% less, so the
# repairs below keep margins for the difference.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/base.spef
read_spef $results/base.spef

puts "eco: base"
report_check_types -max_delay -min_delay -corner slow -digits 3
report_check_types -max_delay -min_delay -corner fast -digits 3

# CELL RECORDS
proc cell_records {} {
  set records [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $records
}

proc rename_new_cells {records prefix} {
  global eco_count
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $records $name] && ![string match eco_* $name]} {
      $inst rename ${prefix}_[incr eco_count($prefix)]
      incr count
    }
  }
  puts "eco: $count cells named ${prefix}_*"
}
set eco_count(eco_slew) 0
set eco_count(eco_hold) 0

remove_fillers
set base_cells [cell_records]

# ROUNDS
# Each round repairs on the wires of the last route, places and routes what it
# changed, and extracts again. A repair can size away the delay of a hold path
# (a delay cell that breaks the slew limit), and new nets are only estimated
# until they are routed, so a second round cleans up after the first.
for {set round 1} {$round <= 3} {incr round} {
  set before [cell_records]
  global_route -start_incremental

  # A slew margin of 15% keeps the nominal estimate under the limit at maximum RC.
  repair_design -slew_margin 15 -cap_margin 10
  rename_new_cells $before eco_slew

  # Hold is padded 60 ps beyond the SDC, and only at the ends that miss that.
  # Sign-off's fast corner at minimum RC read up to 40 ps less hold slack on
  # SRAM inputs than this nominal extraction. Hold repair may not break setup.
  repair_timing -hold -hold_margin 0.06 -skip_pin_swap -skip_gate_cloning {*}$::env(ECO_HOLD_ARGS)
  rename_new_cells $before eco_hold

  # A hold buffer can land at the driver of a long wire, so slew is repaired again.
  repair_design -slew_margin 15 -cap_margin 10
  rename_new_cells $before eco_slew

  puts "eco: round $round after repair"
  report_check_types -max_delay -min_delay -corner slow -digits 3
  report_check_types -max_delay -min_delay -corner fast -digits 3
  set setup_slack [sta::worst_slack -max -corner slow]
  if {$setup_slack < 0} {
    error "eco: setup misses by [format %.3f [expr {-$setup_slack}]] ns after the repairs"
  }

  # Every cell that this round left as it was is locked, so that legalization
  # moves only the new and resized cells.
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $name
    }
  }
  if {[llength $changed] == 0} {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    puts "eco: round $round changed nothing"
    break
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # New, resized and moved cells lose the wires of all their signal nets, which
  # the incremental global route and the detailed router then lay again.
  set touched [dict create]
  set after [cell_records]
  dict for {name record} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $record} {
      continue
    }
    foreach term [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: round $round changed [llength $changed] cells; wires taken off $destroyed of [dict size $touched] nets"

  source $flow_dir/fastroute.tcl
  source $flow_dir/global_route.tcl
  global_route -end_incremental
  detailed_route -output_drc $results/route_drc.rpt -verbose 1

  # Rerouted long nets can break the antenna rules again, so repair and route
  # until none are left or three tries have passed.
  for {set try 1} {$try <= 3 && [check_antennas] > 0} {incr try} {
    repair_antennas
    detailed_route -output_drc $results/route_drc.rpt -verbose 1
  }

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/round$round.spef
  read_spef $results/round$round.spef
  puts "eco: round $round routed"
  report_check_types -max_delay -min_delay -corner slow -digits 3
  report_check_types -max_delay -min_delay -corner fast -digits 3
}
check_antennas -report_file $results/antennas.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# FINAL TIMING
puts "eco: final"
report_check_types -max_delay -min_delay -corner slow -digits 3
report_check_types -max_delay -min_delay -corner fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow

# RESULTS
write_db $results/draytonite.odb
write_def $results/draytonite.def
write_verilog $results/draytonite.v
