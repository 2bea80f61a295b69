set faults 0
proc fault {message} {
  global faults
  puts "FAIL  $message"
  incr faults
}

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "draytonite"} {
  puts "FAIL  $::env(HANDOFF_ODB) holds no block draytonite"
  exit 1
}

# PLACEMENT AND WIRES
set unplaced 0
set cells 0
foreach inst [$block getInsts] {
  incr cells
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fault "$unplaced of $cells cells are not placed"
}
set open_nets 0
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  }
}
if {$open_nets > 0} {
  fault "$open_nets of $nets signal nets have no wire"
}

set die [$block getDieArea]
puts [format "odb: block draytonite, %.2f x %.2f um, %d cells, %d routed signal nets, %d ports" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $cells $nets [llength [$block getBTerms]]]

if {$faults > 0} {
  puts "handoff database check: FAIL ($faults)"
  exit 1
}
