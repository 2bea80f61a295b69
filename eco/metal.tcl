# FLOW SETTINGS
# Libraries and extraction rules are taken from the base layout's own settings.
set settings {SLOW_LIB_FILES FAST_LIB_FILES RCX_RULES PLATFORM_DIR}
set file [open $::env(METAL_VARS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set env\((\w+)\) } $line -> name] && $name in $settings} {
    eval $line
  }
}
close $file

set results $::env(METAL_RESULTS)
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

# ROUTED PRODUCTION DATABASE
read_db $::env(METAL_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/start.spef
read_spef $results/start.spef

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

puts "metal: start"
report_check_types -max_delay -min_delay -corner slow -digits 3
report_check_types -max_delay -min_delay -corner fast -digits 3

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal: [llength $found] cells match $pattern, expected 1"
  }
  return [lindex $found 0]
}

# BANK GATES
# Every scan clock gate except the engine's and the lanes' guards a register
# bank. Two of them are clocked by ring_clk.
set ring_gates {u_ring.u_settings_crossing.u_hold_gate.u_cell u_ring.u_status_crossing.u_capture_gate.u_cell}
set core_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  if {$name eq "u_engine_gate.u_cell" || [string match {g_lane*.u_gate.u_cell} $name] || $name in $ring_gates} {
    continue
  }
  lappend core_gates $inst
}
foreach name $ring_gates {
  if {[$block findInst $name] eq "NULL"} {
    error "metal: ring bank gate $name not found"
  }
}
if {[llength $core_gates] != 35} {
  error "metal: found [llength $core_gates] bank gates on core_clk, expected 35"
}

# SOURCES
# The core copy of CTRL.GATE is held inverted (1 holds the gates open), the
# ring register as written. Synthesis may keep a register's complement in
# its flop, as its register record states, and the terms follow that.
set polarity [dict create]
set file [open $::env(METAL_REGISTERS)]
foreach line [split [read $file] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] >= 5 && [string index $line 0] ne "#"} {
    dict set polarity [lindex $fields 0] [lindex $fields 4]
  }
}
close $file
foreach register {u_ring.control[0] u_ring.settings_taken {u_ring.u_settings_crossing.destination_data[16]}} {
  if {![dict exists $polarity $register] || [dict get $polarity $register] ni {same inverted}} {
    error "metal: the register record gives no polarity for $register"
  }
}
if {[dict get $polarity u_ring.settings_taken] ne "same" ||
    [dict get $polarity {u_ring.u_settings_crossing.destination_data[16]}] ne "same"} {
  error "metal: the core term expects the copy and STATUS.SETTINGS as written"
}
set ring_inverted [expr {[dict get $polarity u_ring.control[0]] eq "inverted"}]
set core_source [[find_one {u_ring.u_settings_crossing.destination_data\\\[16\\\]*}] findITerm Q]
set taken_source [[find_one {u_ring.settings_taken*}] findITerm Q]
set ring_source [[find_one {u_ring.control\\\[0\\\]*}] findITerm Q]
foreach term [list $core_source $taken_source $ring_source] {
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "metal: a source register of the hold-open term has no Q net"
  }
}

# SPARE CELLS
# A spare is free while none of its inputs leaves its cluster's holding ties
# and its output drives nothing.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie* [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc free_spares {kind} {
  set spares {}
  foreach inst [$::block getInsts] {
    if {[regexp "^spare_\[a-z_\]+_\[0-9\]+_${kind}\[0-9\]+\$" [$inst getName]] && [spare_free $inst]} {
      lappend spares $inst
    }
  }
  return $spares
}

proc take_nearest {kind point} {
  set best NULL
  set best_distance 1e12
  foreach inst [free_spares $kind] {
    if {[info exists ::taken([$inst getName])]} {
      continue
    }
    set length [distance [center $inst] $point]
    if {$length < $best_distance} {
      set best $inst
      set best_distance $length
    }
  }
  if {$best eq "NULL"} {
    error "metal: no free spare $kind left"
  }
  set ::taken([$best getName]) 1
  $best setDoNotTouch 0
  return $best
}

# A spare's input leaves its holding tie for a net of the fix.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    lappend ::touched [$old getName]
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $name
  return $net
}

set ::touched {}
global_route -start_incremental

# FREE TIE HIGH
proc tie_high_net {near name} {
  set tie [take_nearest tiehi $near]
  set net [new_net $name]
  [$tie findITerm L_HI] connect $net
  return $net
}

# SCAN ENABLE
# The bank gates' SCE pins leave the scan_en tree. A MUX2 input joins the
# tree net nearest to it that keeps a free fanout.
set scan_en_nets [dict create]
foreach gate [concat $core_gates [lmap name $ring_gates { $block findInst $name }]] {
  set net [[$gate findITerm SCE] getNet]
  dict set scan_en_nets [$net getName] $net
}

proc scan_en_net_near {point} {
  set best NULL
  set best_distance 1e12
  dict for {name net} $::scan_en_nets {
    if {[llength [$net getITerms]] >= 8} {
      continue
    }
    set length [distance [center [[lindex [$net getITerms] 0] getInst]] $point]
    if {$length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq "NULL"} {
    error "metal: no scan_en net with a free fanout"
  }
  return $best
}

foreach gate [concat $core_gates [lmap name $ring_gates { $block findInst $name }]] {
  set sce [$gate findITerm SCE]
  set net [$sce getNet]
  $net setDoNotTouch 0
  $sce disconnect
  lappend ::touched [$net getName]
}

# RING TERM
# X = GATE ? scan_en : 1, next to the ring register, driving both ring gates.
# With the complement in the flop, X = Q ? 1 : scan_en.
set ring_point [center [$ring_source getInst]]
set ring_mux [take_nearest mux2 $ring_point]
set ring_term [new_net metal_ring_bank_test_enable]
if {$ring_inverted} {
  set tie_pin A1
  set scan_pin A0
} else {
  set tie_pin A0
  set scan_pin A1
}
rewire [$ring_mux findITerm S] [$ring_source getNet]
rewire [$ring_mux findITerm $tie_pin] [tie_high_net [center $ring_mux] metal_ring_tie_high]
rewire [$ring_mux findITerm $scan_pin] [scan_en_net_near [center $ring_mux]]
[$ring_mux findITerm X] connect $ring_term
foreach name $ring_gates {
  [[$block findInst $name] findITerm SCE] connect $ring_term
}
puts "metal: ring term on [$ring_mux getName], register held [expr {$ring_inverted ? {inverted} : {as written}}]"

# CORE TERM
# open = copy | ~taken, as NAND2(~copy, taken), and X = open ? 1 : scan_en,
# next to the core copy, driving a root buffer.
set core_point [center [$core_source getInst]]
set core_mux [take_nearest mux2 $core_point]
set core_inverter [take_nearest inv [center $core_mux]]
set core_nand [take_nearest nand2 [center $core_mux]]
set copy_inverted [new_net metal_copy_inverted]
set core_open [new_net metal_bank_hold_open]
rewire [$core_inverter findITerm A] [$core_source getNet]
[$core_inverter findITerm Y] connect $copy_inverted
rewire [$core_nand findITerm A] $copy_inverted
rewire [$core_nand findITerm B] [$taken_source getNet]
[$core_nand findITerm Y] connect $core_open
set core_term [new_net metal_bank_test_enable]
rewire [$core_mux findITerm S] $core_open
rewire [$core_mux findITerm A1] [tie_high_net [center $core_mux] metal_core_tie_high]
rewire [$core_mux findITerm A0] [scan_en_net_near [center $core_mux]]
[$core_mux findITerm X] connect $core_term
puts "metal: core term on [$core_inverter getName], [$core_nand getName], [$core_mux getName]"

# TREE
# Gates are grouped by place, at most eight a driver and within 600 um of
# the group's centre, and each group gets the free large spare buffer
# nearest its centre. Drivers are grouped again, without the radius, while
# more than eight are left, and the rest hang on a root buffer beside the
# MUX2. A link longer than 700 um is cut into hops of at most 700 um, each
# ending on the free large buffer nearest its end, so that no hop comes
# near the 0.7 ns limit at slow.
set fanout 8
set radius 600.0
set reach 700.0

proc group_loads {loads limit radius} {
  set left $loads
  set groups {}
  while {[llength $left]} {
    set sorted [lsort -real -index 1 [lmap load $left { list $load [lindex $load 1] }]]
    set seed [lindex [lindex $sorted 0] 0]
    set members [list $seed]
    set left [lsearch -all -inline -not -exact $left $seed]
    set by_distance [lsort -real -index 1 [lmap load $left { list $load [distance [lrange $load 1 2] [lrange $seed 1 2]] }]]
    foreach entry $by_distance {
      lassign $entry load length
      if {[llength $members] >= $limit || $length > $radius} {
        break
      }
      lappend members $load
      set left [lsearch -all -inline -not -exact $left $load]
    }
    lappend groups $members
  }
  return $groups
}

proc centroid {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# The free large buffer within reach of the driver that lies nearest the
# load. It must shorten the link by 100 um at least.
proc take_repeater {origin target} {
  set best NULL
  set best_distance [expr {[distance $origin $target] - 100.0}]
  foreach inst [free_spares buf_large] {
    if {[info exists ::taken([$inst getName])] || [distance $origin [center $inst]] > $::reach} {
      continue
    }
    set length [distance [center $inst] $target]
    if {$length < $best_distance} {
      set best $inst
      set best_distance $length
    }
  }
  if {$best eq "NULL"} {
    error "metal: no free spare buffer within $::reach um shortens the link from $origin to $target"
  }
  set ::taken([$best getName]) 1
  $best setDoNotTouch 0
  return $best
}

# A load is {iterm x y}. The driver's output net takes the loads, with
# repeaters on the long links.
set net_count 0
proc drive {driver loads} {
  set net [new_net metal_bank_test_enable_[incr ::net_count]]
  [$driver findITerm X] connect $net
  set origin [center $driver]
  foreach load $loads {
    lassign $load iterm x y
    set length [distance $origin [list $x $y]]
    if {$length > $::reach} {
      set repeater [take_repeater $origin [list $x $y]]
      rewire [$repeater findITerm A] $net
      puts [format "metal: repeater %s at %.0f um of a link of %.0f um, %.0f um left" [$repeater getName] \
        [distance $origin [center $repeater]] $length [distance [center $repeater] [list $x $y]]]
      drive $repeater [list $load]
    } else {
      rewire $iterm $net
    }
  }
}

set loads {}
foreach gate $core_gates {
  lappend loads [list [$gate findITerm SCE] {*}[center $gate]]
}
set level 0
while {$level == 0 || [llength $loads] > $fanout} {
  incr level
  set groups [group_loads $loads $fanout [expr {$level == 1 ? $radius : 1e12}]]
  set drivers {}
  foreach group $groups {
    set driver [take_nearest buf_large [centroid $group]]
    drive $driver $group
    lappend drivers [list [$driver findITerm A] {*}[center $driver]]
  }
  puts "metal: tree level $level, [llength $groups] drivers"
  set loads $drivers
}
set root [take_nearest buf_large [center $core_mux]]
drive $root $loads
rewire [$root findITerm A] $core_term
puts "metal: tree root [$root getName]"

# REVISION
# Revision 2: the tie high of bit 0 drives bit 1, the tie low of bit 1 drives bit 0.
set bit0 [$block findInst u_ring.u_revision.u_bit0]
set bit1 [$block findInst u_ring.u_revision.u_bit1]
if {$bit0 eq "NULL" || $bit1 eq "NULL"} {
  error "metal: revision tie cells not found"
}
set high [$bit0 findITerm L_HI]
set low [$bit1 findITerm L_LO]
set net0 [$high getNet]
set net1 [$low getNet]
foreach item [list $bit0 $bit1 $net0 $net1] {
  $item setDoNotTouch 0
}
$high disconnect
$low disconnect
$high connect $net1
$low connect $net0
lappend ::touched [$net0 getName] [$net1 getName]

# ROUTING
# Every net whose pins changed loses its wires, and the router lays them
# again. A diode is a cell, which a metal change may not add, so antenna
# violations are mended with bridges to higher layers, and the router's own
# repair is kept off by its arguments.
set touched [lsort -unique $::touched]
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "metal: [llength $touched] nets changed, wires taken off $destroyed"
source $flow_dir/fastroute.tcl
source $flow_dir/global_route.tcl
global_route -end_incremental
detailed_route -output_drc $results/route_drc.rpt -verbose 1 {*}$::env(METAL_ROUTE_ARGS)
for {set try 1} {$try <= 3 && [check_antennas] > 0} {incr try} {
  repair_antennas -jumper_only
  detailed_route -output_drc $results/route_drc.rpt -verbose 1 {*}$::env(METAL_ROUTE_ARGS)
}
check_antennas -report_file $results/antennas.rpt

# TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
read_spef $results/final.spef
puts "metal: final"
report_check_types -max_delay -min_delay -corner slow -digits 3
report_check_types -max_delay -min_delay -corner fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min_max -through [get_nets metal_bank_test_enable] -format full_clock_expanded -digits 3
  report_checks -corner $corner -path_delay min_max -through [get_nets metal_ring_bank_test_enable] -format full_clock_expanded -digits 3
}

# RESULTS
check_placement
write_db $results/draytonite.odb
write_def $results/draytonite.def
write_verilog $results/draytonite.v
